# Paaliaq-RTM

Paaliaq-RTM is the BVH node-fetch port of a GPU ray unit. Two traversal pipes send node fetches
(a 43-bit virtual line address and a 7-bit ray ID); the block translates the address, looks the
line up in one of four 16 KB node-cache banks and returns the 64-byte node as two 256-bit beats.
Bank misses merge onto one L1 port. A translation fault freezes the ray, parks its traversal stack
in a spill SRAM and replays the fetch once the fault buffer resolves it. It is built in ASAP7 for
943 ps at SS (0.63 V, 100 C) as a top level `rtm` with four placed copies of one hardened bank
partition `rtm_bank`, 21 SRAM macros in all.

![Floorplan of run 55: the four bank copies with their orientation and SRAMs, the spine with the spill SRAM, and the clock trunk from clk to the four bank clock pins](runs/rtm_floorplan_run55.png)

The current layout is run 60 at commit 3c27668 (Implementation runs, Thirteenth pass). It times
every port on `clk` against the neighbours' clock at 595 ps at SS (450 ps at TT, 370 ps at FF)
rather than against the block's own mean arrival, gives the bank the minimum delays that the
specification derives at each corner, and is judged by a flat check that fails on any bank port over
its maximum or minimum delay and by a floorplan check that holds every channel to 10 um. The design
is not signed off. The bank ends the sign-off command in SIGNOFF PASS. The top passes every check
but its electrical check, where one pin drives 0.4% over its Liberty capacitance limit (listed), so
its sign-off ends in SIGNOFF FAIL. Flat timing across both levels meets setup, hold, insertion and
skew at SS, TT and FF (skew 99.8 ps at SS) and every bank port's maximum delay, but not the bank's
output minimum delay at return outputs of some copies at every corner (21.0 ps over at FF), and the
bank's routed utilization is 55.8% against the floorplan check's 54%. Both misses and the top's
electrical one are listed in `signoff/pending`. Run 60 began as a clean checkout of 9a4eac2; the
later fixes were carried into its folder from the stage that each touched, and a second build of the
bank at 3c27668 (run 60b) wrote the same files as run 60's at every stage. Release 1.1 (ee8d3d9, run
58) and release 1.0 (f1f3b97, run 53) stay buildable from their commits; both counted the port
budgets from the block's own mean arrival.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock, bank | 943 ps at SS | routed, extracted: setup +10.2 ps at SS, hold +0.7 ps at FF, functional and shift modes at SS, TT and FF, on the minimum delays of the specification's derivation; no electrical miss; SIGNOFF PASS | run 60 (3c27668), sign-off |
| clock, top | 943 ps at SS | routed, extracted: setup +2.1 ps at SS, hold +2.9 ps at FF, both modes at SS, TT and FF, every `clk` port at the neighbours' clock; routing, DRC (on the deck's sample of windows) and clock slew (42.0 ps at TT) clean; electrical: `_41107_/Y` 23.13 to 23.43 fF against its 23.04 fF limit (listed); SIGNOFF FAIL on that check alone | run 60 (3c27668), sign-off |
| port budgets | pipe and spill 330 ps, L1 420 ps, MMU 470 ps, fault resolution 515 ps, APB 2.5 ns, from the neighbours' clock at 595 ps | every `clk` port at the neighbours' clock at SS, TT and FF; nearest input `u_front.g_lane[1].u_lane.port_lookup[14]` +8.2 ps of setup at SS, nearest output `mmu_req_valid` +2.9 ps of hold at FF | run 60 (3c27668) |
| hit latency, all four banks | equal, at most 8 cycles | 8 cycles from every bank (max 8, min 8) | testbench `test=hits`, sign-off bench check of run 60 |
| hit throughput | at least 0.8 node per cycle | 1.000 node per cycle | testbench `test=workload`, sign-off bench check of run 60 |
| mutants | 26 of 30 and 14 of 20 caught | top 29 of 30 and 20 of 20 (survivor 10, see below); bank 29 of 30 and 20 of 20 (survivor 29, see below) | sign-off mutant check of run 60 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage check of run 60 |
| bank cells | about 20,000 placed | 22,783 routed at FILL_DEPTH 6 (15,002 synthesized), 3,392.0 um2 of cells, 2,829 of them hold buffers | run 60, sign-off |
| top cells | about 18,000 | 71,323 routed, taps and filler aside (40,235 synthesized), 11,966 of them hold buffers; the specification (Sizes) gives run 53's hold buffers by cause | run 60 |
| bank outline | 52% utilization | 129.708 x 133.11 um (17,265 um2, limit 17,700), 55.8% of the core routed | run 60 |
| top outline | 1.3 wide for 1 tall, channels at most 10 um | 359.424 x 276.21 um, 1.301, channels 9.93 um (north banks on the die's M4 and M6 grids); no shape beyond the outline in the hand-off GDS and LEF | run 60, floorplan check; run 54 hand-off |
| clock insertion and skew | at most 595 ps, skew within 100 ps | flat, both levels: insertion 575.6 ps at SS (the top's `pipe1_ret_ray[2]`), skew 99.8 ps SS, 81.3 TT, 85.5 FF; bank alone skew 38.7 ps, port skew 16.8 ps (sign-off) | run 60 |
| SLVT share | at most 32% of cells | bank 1.0% (230 of 22,783), top 6.9% (4,928 of 71,323), routed, taps and filler aside | run 60 |
| static IR drop | 1.0% in a bank, 1.5% at the top | bank 0.86%; top 1.24% (estimates, SRAM power as stated, fed at the chip's M8 crossings; the bank abstract's supply pins in segments) | run 60, sign-off |
| flat timing at both levels, partition budgets in every placed copy | closed with extracted parasitics, budgets met | setup +2.1 ps SS, +130.9 TT, +188.2 FF; hold +17.6 ps SS, +6.6 TT, +0.5 FF; insertion and skew as above; every bank port within its maximum delay (`fill_data[99]` of `u_bank0` with 8.4 ps spare, the nearest); the output minimum delay missed at 30, 9 and 47 return bits at SS, TT and FF (`u_bank1/ret_data[504]`, 67.4 of 46.4 ps at FF) (listed) | run 60 |

Every figure that involves an SRAM rests on its typical-only Liberty and is an estimate.

The top is far larger than the plan's 18,000 cells. Most of it is planned function: the 32
frozen-ray entries with their spill path (the front alone synthesizes to about 19,000 cells) and
the four 520-bit stage-6 registers beside the banks with the return select. The specification
(Sizes) gives the breakdown. Hold buffers are the other large share at both levels: the specification
(Sizes) gives run 53's by cause, and most of the top's sit on scan links, because the scan flops
check hold on `SI` in the functional mode too and the functional repair keeps 25 ps.

## Status

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the design review table
(`doc/design_review.rst`), the two Murphi models (`make model`), the full RTL at FILL_DEPTH 6,
the self-checking testbench (eleven runs, all passing, 100% line and branch coverage at both
levels, in CI), the bank, front and spine unit tests, constraints for both levels in the `func`
and `shift` modes, scan stitching with its checks, both levels from RTL to GDS with SIGNOFF PASS
from one clean checkout (runs 53, 55 and 58), the hand-off views from a clean checkout (`make
handoff`, runs 50, 52, 53, 54, 55, 58 and 60), every bank port within its maximum delay in flat
timing, the ports timed against the neighbours' clock, and the top's clock trunk and power grid.

RTL freeze is declared at commit 101d9d8 (the lane's registered translation compares). At
freeze the bank holds 3,211 um2 of cells and 5,979 um2 of SRAM macros (run 34). Later RTL
changes need a reason from a report, a review or a failing test.

Open: the three misses in `signoff/pending`, each with its attempts and best figure. The top's
one pin over its capacitance limit, `_41107_/Y` driving a long wire of lane 0's `reenter_line[32]`
to four loads, needs a buffer and so a routing ECO; no threshold-voltage flavor of the cell has a
higher limit. The bank's
output minimum delay, derived for a spine register clocked at most 15 ps away from the bank's port
registers, is exceeded at the return outputs: the top's return registers beside each bank pin are
clocked later than that, so the spine needs the return data held up to 67.4 ps after the bank's
mean early arrival at FF where the bank's constraints give 46.4 ps (design review R33). Flat hold
is met there at every corner, because the bank's hold repair keeps a margin over its own
constraints. The bank's utilization excess is its hold buffers (2,829 in run 60), gate clones and
leaf delay cells.

Flat skew at SS, a listed miss up to run 58 (105.0 ps), passes in run 60 at 99.8 ps with 0.2 ps to
spare. The routed balance of the top's clock brought the top's sinks from 490.6 to 580.3 ps
nominal to 497.4 to 527.8 ps, and its guard took back 5 cells for setup paths from the north core
tree into the lanes' `staged_lookup`, leaving 497.4 to 548.2 ps. Below the point where two sinks'
clock paths divide, the early arrival lies 14.6% under the late one at SS, so every 100 ps below
the divide costs about 15 ps of skew (Specification, Clocks).

Repeatability: two clean builds of release 1.1 (runs 58 and 58b) agreed on 27 of the 32 checksums
of `make stage-sums`; the top's five databases from global route on differed in 1,214 bytes each
with equal DEF, guides, places and router usage, and the differing field was not found. Run 60b
built the bank of run 60 again at 3c27668 and wrote the same database, netlist and views at every
stage; the top of run 60 was built once.

The routed balance's guard times SS and FF in one session with the functional constraints
(design review R37 and R40), and the banks' window counts the pin driver twice (R43). The flow's
repair stages, which load SS and FF together, take FF's output hold offset, so the outputs' hold
at SS is closed only in sign-off, where run 60 keeps 46.0 ps. The final stage's own timing report
reads the constraints before its extraction, so its port figures carry offsets taken on bare
cells; sign-off, flat timing and the hand-off reports read the parasitics first.

Two mutants survive the sign-off's mutant check, and both are proved invisible at the ports of
their level (`make proof`, in CI). Top mutant 10 loads the APB side's request index on every
`pclk` edge while no request waits. A PDR proof shows that the core takes a read only while the
APB side waits, and a k-induction proof then shows every output of the APB side, the crossing and
the counters equal at every step, under the clock and reset contract. Bank mutant 29 loads the
fill buffer's beat valid during reset too. A k-induction proof shows every fill-buffer register
and output equal under the bank's contract that `fill_valid` is low in every cycle of its reset
(Interface, bank boundary). Each proof is also run on a bad input where it must fail. The proofs
start the top's copies from zeros and cover the bank at `FILL_DEPTH` 6 only.

Own checks, outside the sign-off command:

| check | command | result |
|---|---|---|
| floorplan and chains: utilization, keep-outs, pin sides and layers, macro orientation, Vt mix, aspect, channels of at most 10 um between the bank copies in the database, every scan chain traced with the stitcher's synchronizer rule | `make bank-check top-check` | clean at both levels after placement; seen to fail on two bad settings files, on a chain that ends on a bit of a synchronizer's first stage and on 12 um channels set in the settings and the database (`scripts/check_floorplan_fails.sh`, in CI); on run 60's final databases the top is clean and the bank's routed utilization (55.8%) is over the 54% bound (listed) |
| top power grid: every M7 strap over a bank lands on each of the bank's M6 supply straps | part of `make top-pdn` (`flow/pdn_top.tcl`) | 300 via arrays a net on each bank in runs 47 and 48; seen to stop the stage on a grid with one via removed |
| four-state reset simulation (Icarus) | `make reset-xsim` | no control output unknown after reset (RTL and netlists); seen to fail on a stuck-unknown case |
| scan shift through every chain | `make scan-sim-bank scan-sim-top` | run 60's routed netlists: the bank's 4 chains pass and the top's 21 chains pass (34 min) |
| flat timing across both levels | `make flat` | judges setup, hold, insertion, skew, parasitics and every bank port of every copy against its maximum and minimum delay, and fails on a port without a timed path (`port_budgets.txt`); seen to fail on a late bank clock, on a spine wire 300 ps over a port's budget while setup passes, and on an untimed port (`make flat-test`); on run 60: setup, hold, insertion, skew and every maximum delay met at SS, TT and FF; fails the output minimum delay at return outputs at every corner (listed) |

## Tools

The project needs the machine's `signoff` command, which is its sign-off; only `SIGNOFF PASS`
counts as signed off. It also needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
KLayout, Icarus Verilog, the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`) and, for `make model`, Debian's `rumur`.

## Use

| command | what it does |
|---|---|
| `make test` | the checks of every landing (the CI test command): the sign-off command's lock, design, bench, coverage and mutant checks, the reset simulation and its bad case, the proofs of the two surviving mutants, the bank through placement, the top through its floorplan, the early constraint checks of both levels and the floorplan check with its bad cases |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on the bank and then the top, and the own checks (`make checks`); several hours |
| `make bench` | the top-level testbench, every run of `tb/runs.txt` |
| `make bank-test` | the bank unit test at FILL_DEPTH 2 to 6 |
| `make proof` | the proofs that the two surviving mutants change no port under the interface contract, each also run where it must fail (about 2 min) |
| `make model` | the Murphi models of the freeze protocol and the bank pipeline (outside CI) |
| `make bank-gds`, `make top-gds` | the flow of each level to its GDS: synthesis, floorplan, scan, power grid, placement with chain stitching, clock tree, global and detailed routing, the clock balanced on extracted arrivals (threshold-voltage swaps of clock cells; at the top against the routed bank's views), the ECO stage (threshold-voltage swaps for the last setup, slew and small hold misses), fill and extraction |
| `make bank-abstract` | the bank's LEF and its Liberty at SS, TT and FF, each corner in a session of its own |
| `make handoff` | the hand-off views in `build/handoff/` from the final databases (built from a clean checkout in runs 50, 52, 53, 54, 55 and 58, and in run 60's folder): the top's GDS with the bank's layout merged in, the bank's GDS and LEF beside it, the top's LEF, Liberty of both levels at SS, TT and FF (one corner a session, no driving cell on the clock ports), the final netlists, SPEF of both levels named per corner (one extraction, the same parasitics at every corner) and the SDC of both levels in the `func` and `shift` modes, both the project's own (with the helper files in `sdc/` that they source) and as the timer writes them on the final database at SS, TT and FF (`*_<corner>_written.sdc`, self-contained, the ones that integration reads) |
| `make handoff` (reports) | in `build/handoff/reports/`: the pin order of both levels, timing of both levels in both modes at SS, TT and FF (worst paths of each path group, every port against its budget), the bank port budgets with the spine time and slack in each of the four copies, and flat insertion and skew at every clock sink; runs the flat timing of `make flat` first where its results are out of date, and takes its figures whether or not it passes |
| `make stage-sums` | the checksum of every stage's database and netlist of both levels, to compare two builds of one commit |
| `make lint` | Verilator lint of the RTL |

`build/` holds every result and is rebuilt from the committed files.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds behavioural models of the SRAM macros |
| `tb/` | top-level testbench and reference model |
| `tests/` | unit tests (`bank`, `front`, `spine`), the bench script and check cases |
| `model/` | Murphi models |
| `sdc/` | constraints by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk` |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, design review, integration notes, model checking |
| `runs/` | run table, run records and layout pictures |
