# Paaliaq-RTM

Paaliaq-RTM is the BVH node-fetch port of a GPU ray unit. Two traversal pipes send node fetches
(a 43-bit virtual line address and a 7-bit ray ID); the block translates the address, looks the
line up in one of four 16 KB node-cache banks and returns the 64-byte node as two 256-bit beats.
Bank misses merge onto one L1 port. A translation fault freezes the ray, parks its traversal stack
in a spill SRAM and replays the fetch once the fault buffer resolves it. It is built in ASAP7 for
943 ps at SS (0.63 V, 100 C) as a top level `rtm` with four placed copies of one hardened bank
partition `rtm_bank`, 21 SRAM macros in all.

![Floorplan of run 55: the four bank copies with their orientation and SRAMs, the spine with the spill SRAM, and the clock trunk from clk to the four bank clock pins](runs/rtm_floorplan_run55.png)

The current layout is run 62 at commit 209c202 (Implementation runs, Fourteenth pass): run 60's
bank and routed top, to which the top's ECO stage added delay cells at the bank outputs that the
spine held too briefly for the bank's minimum delay and a buffer at the one pin over its
capacitance limit, with only those nets routed again. It times every port on `clk` against the
neighbours' clock at 595 ps at SS (450 ps at TT, 370 ps at FF) rather than against the block's
own mean arrival, gives the bank the minimum delays that the specification derives at each corner,
and is judged by a flat check that fails on any bank port over its maximum or minimum delay and by
a floorplan check that holds every channel to 10 um. Both levels end the sign-off command in
SIGNOFF PASS, the bank in run 60 and the top in run 62, so both are signed off; with `--release`
both pass as well (run 62's folder). Flat timing across both levels meets setup,
hold, insertion and skew at SS, TT and FF (skew 99.9 ps at SS) and every bank port's maximum and
minimum delay in all four copies. One floorplan target is missed and listed in `signoff/pending`:
the bank's routed utilization is 55.8% against the requirements' 52% (the floorplan check allows
54%). Runs 61 and 62 were made in copies of run 60's folder from the ECO stage on (the bank's
final stage once more in a scratch folder, with the same checksums); the top has not been built
from a clean checkout since run 60. Release 1.1 (ee8d3d9, run 58) and release 1.0 (f1f3b97, run
53) stay buildable from their commits; both counted the port budgets from the block's own mean
arrival.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock, bank | 943 ps at SS | routed, extracted: setup +10.2 ps at SS, hold +0.7 ps at FF, functional and shift modes at SS, TT and FF, on the minimum delays of the specification's derivation; no electrical miss; SIGNOFF PASS | run 60 (3c27668), sign-off |
| clock, top | 943 ps at SS | routed, extracted: setup +2.1 ps at SS, hold +2.9 ps at FF, both modes at SS, TT and FF, every `clk` port at the neighbours' clock; routing, DRC (on the deck's sample of windows), electrical and clock slew (42.0 ps at TT) clean; SIGNOFF PASS | run 62 (209c202), sign-off |
| port budgets | pipe and spill 330 ps, L1 420 ps, MMU 470 ps, fault resolution 515 ps, APB 2.5 ns, from the neighbours' clock at 595 ps | every `clk` port at the neighbours' clock at SS, TT and FF; nearest input `pipe1_req_line[17]` +8.3 ps of setup at SS, nearest output `mmu_req_valid` +2.9 ps of hold at FF | run 62 (209c202), hand-off port tables |
| hit latency, all four banks | equal, at most 8 cycles | 8 cycles from every bank (max 8, min 8) | testbench `test=hits`, sign-off bench check of run 62 |
| hit throughput | at least 0.8 node per cycle | 1.000 node per cycle | testbench `test=workload`, sign-off bench check of run 62 |
| mutants | 26 of 30 and 14 of 20 caught | top 29 of 30 and 20 of 20 (survivor 10, see below); bank 29 of 30 and 20 of 20 (survivor 29, see below) | sign-off mutant check of runs 60 (bank) and 62 (top) |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage check of runs 60 (bank) and 62 (top) |
| bank cells | about 20,000 placed | 22,783 routed at FILL_DEPTH 6 (15,002 synthesized), 3,392.0 um2 of cells, 2,829 of them hold buffers | run 60, sign-off |
| top cells | about 18,000 | 71,524 routed, taps and filler aside (40,235 synthesized), 11,966 of them hold buffers and 200 the ECO stage's delay cells at bank outputs; the specification (Sizes) gives run 53's hold buffers by cause | run 62 |
| bank outline | 52% utilization | 129.708 x 133.11 um (17,265 um2, limit 17,700), 55.8% of the core routed | run 60 |
| top outline | 1.3 wide for 1 tall, channels at most 10 um | 359.424 x 276.21 um, 1.301, channels 9.93 um (north banks on the die's M4 and M6 grids); no shape beyond the outline in the hand-off GDS and LEF | run 60, floorplan check; run 54 hand-off |
| clock insertion and skew | at most 595 ps, skew within 100 ps | flat, both levels: insertion 575.7 ps at SS (the top's `pipe1_ret_ray[2]`), skew 99.9 ps SS, 82.9 TT, 87.0 FF; bank alone skew 38.7 ps, port skew 16.8 ps (sign-off, run 60) | run 62 |
| SLVT share | at most 32% of cells | bank 1.0% (230 of 22,783, run 60), top 6.9% (4,929 of 71,524, run 62), routed, taps and filler aside | runs 60 and 62 |
| static IR drop | 1.0% in a bank, 1.5% at the top | bank 0.86% (run 60); top 1.24% (run 62) (estimates, SRAM power as stated, fed at the chip's M8 crossings; the bank abstract's supply pins in segments) | sign-off |
| flat timing at both levels, partition budgets in every placed copy | closed with extracted parasitics, budgets met | setup +2.1 ps SS, +130.9 TT, +188.2 FF; hold +17.7 ps SS, +6.8 TT, +0.5 FF; insertion and skew as above; every bank port of every copy within its maximum delay (`fill_data[99]` of `u_bank0` with 8.4 ps spare at SS, the nearest) and its minimum delay (3.0 ps spare at SS on `u_bank3/ret_data[506]`, 7.6 at TT, 4.7 at FF) | run 62 |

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
from one clean checkout (runs 53, 55 and 58) and on the restored constraints (the bank in run 60,
the top in run 62), the hand-off views (`make handoff`, from a clean checkout in runs 50, 52, 53,
54, 55 and 58, and in the folders of runs 60 and 62), every bank port within its maximum and
minimum delay in flat timing at SS, TT and FF, the ports timed against the neighbours' clock, and
the top's clock trunk and power grid.

RTL freeze is declared at commit 101d9d8 (the lane's registered translation compares). At
freeze the bank holds 3,211 um2 of cells and 5,979 um2 of SRAM macros (run 34). Later RTL
changes need a reason from a report, a review or a failing test.

Open: the miss in `signoff/pending`, with its attempts and best figure. The bank's utilization
excess is its hold buffers (2,829 in run 60), gate clones and leaf delay cells.

The bank's output minimum delay, derived for a spine register clocked at most 15 ps away from the
bank's port registers, was exceeded at return outputs in run 60: the top's return registers beside
each bank pin are clocked later than that (design review R33), and the spine needed the return
data held up to 67.4 ps after the bank's mean early arrival at FF where the bank's constraints give
46.4 ps. The imbalance stays; the top's ECO stage now judges every bank output at SS, TT and FF as
flat timing does and delays those that the spine holds too briefly (Specification, Budgets, Banks).
In run 62, 193 outputs of `u_bank1`, `u_bank2` and `u_bank3` took 200 RVT BUFx2, and flat timing
keeps 3.0 ps of the minimum budget at SS, 7.6 ps at TT and 4.7 ps at FF. The top's one pin over its
capacitance limit in run 60, `_41107_/Y`, drives lane 0's `reenter_line[32]` through a BUFx4 from
the same stage, and the top's electrical check passes.

Flat skew at SS, a listed miss up to run 58 (105.0 ps), passes in run 60 at 99.8 ps and in run 62
at 99.9 ps, with 0.1 ps to spare. In run 60 the routed balance of the top's clock brought the
top's sinks from 490.6 to 580.3 ps nominal to 497.4 to 527.8 ps, and its guard took back 5 cells for setup paths from the north core
tree into the lanes' `staged_lookup`, leaving 497.4 to 548.2 ps. Below the point where two sinks'
clock paths divide, the early arrival lies 14.6% under the late one at SS, so every 100 ps below
the divide costs about 15 ps of skew (Specification, Clocks).

Repeatability: two clean builds of release 1.1 (runs 58 and 58b) agreed on 27 of the 32 checksums
of `make stage-sums`; the top's five databases from global route on differed in 1,214 bytes each
with equal DEF, guides, places and router usage, and the differing field was not found. Run 60b
built the bank of run 60 again at 3c27668 and wrote the same database, netlist and views at every
stage; the top of run 60 was built once. In runs 61 and 62 the swap stage ran again on run 60's
routed top and wrote the same database as run 60's (`eco_swaps.odb`); the routing ECO of run 62
was routed once.

The routed balance's guard times SS and FF in one session with the functional constraints
(design review R37 and R40), and the banks' window counts the pin driver twice (R43). The flow's
repair stages, which load SS and FF together, take FF's output hold offset, so the outputs' hold
at SS is closed only in sign-off, where run 62 keeps 46.0 ps.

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
| floorplan and chains: utilization, keep-outs, pin sides and layers, macro orientation, Vt mix, aspect, channels of at most 10 um between the bank copies in the database, every scan chain traced with the stitcher's synchronizer rule | `make bank-check top-check` | clean at both levels after placement; seen to fail on two bad settings files, on a chain that ends on a bit of a synchronizer's first stage and on 12 um channels set in the settings and the database (`scripts/check_floorplan_fails.sh`, in CI); on the final databases the top is clean (run 62: 81.2%, SLVT 6.9%, channels 9.93 um) and the bank's routed utilization (55.8%, run 60) is over the 54% bound (listed) |
| top power grid: every M7 strap over a bank lands on each of the bank's M6 supply straps | part of `make top-pdn` (`flow/pdn_top.tcl`) | 300 via arrays a net on each bank in runs 47 and 48; seen to stop the stage on a grid with one via removed |
| four-state reset simulation (Icarus) | `make reset-xsim` | no control output unknown after reset (RTL and netlists); seen to fail on a stuck-unknown case |
| scan shift through every chain | `make scan-sim-bank scan-sim-top` | routed netlists: the bank's 4 chains pass (run 60) and the top's 21 chains pass (run 62, 38 min) |
| flat timing across both levels | `make flat` | judges setup, hold, insertion, skew, parasitics and every bank port of every copy against its maximum and minimum delay, and fails on a port without a timed path (`port_budgets.txt`); seen to fail on a late bank clock, on a spine wire 300 ps over a port's budget while setup passes, and on an untimed port (`make flat-test`); on run 62: setup, hold, insertion, skew and every port's maximum and minimum delay met at SS, TT and FF; the three bad cases each fail on their own line while the design's lines pass |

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
| `make bank-gds`, `make top-gds` | the flow of each level to its GDS: synthesis, floorplan, scan, power grid, placement with chain stitching, clock tree, global and detailed routing, the clock balanced on extracted arrivals (threshold-voltage swaps of clock cells; at the top against the routed bank's views), the ECO stage (threshold-voltage swaps for the last setup, slew and small hold misses; at the top then delay buffers at bank outputs short of their minimum-delay budget and buffers at capacitance misses, with only their nets routed again), fill and extraction |
| `make bank-abstract` | the bank's LEF and its Liberty at SS, TT and FF, each corner in a session of its own |
| `make handoff` | the hand-off views in `build/handoff/` from the final databases (built from a clean checkout in runs 50, 52, 53, 54, 55 and 58, and in the folders of runs 60 and 62): the top's GDS with the bank's layout merged in, the bank's GDS and LEF beside it, the top's LEF, Liberty of both levels at SS, TT and FF (one corner a session, no driving cell on the clock ports), the final netlists, SPEF of both levels named per corner (one extraction, the same parasitics at every corner) and the SDC of both levels in the `func` and `shift` modes, both the project's own (with the helper files in `sdc/` that they source) and as the timer writes them on the final database at SS, TT and FF (`*_<corner>_written.sdc`, self-contained, the ones that integration reads) |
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
