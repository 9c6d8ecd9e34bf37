# Paaliaq-RTM

Paaliaq-RTM is the BVH node-fetch port of a GPU ray unit. Two traversal pipes send node fetches
(a 43-bit virtual line address and a 7-bit ray ID); the block translates the address, looks the
line up in one of four 16 KB node-cache banks and returns the 64-byte node as two 256-bit beats.
Bank misses merge onto one L1 port. A translation fault freezes the ray, parks its traversal stack
in a spill SRAM and replays the fetch once the fault buffer resolves it. It is built in ASAP7 for
943 ps at SS (0.63 V, 100 C) as a top level `rtm` with four placed copies of one hardened bank
partition `rtm_bank`, 21 SRAM macros in all.

![Floorplan of run 55: the four bank copies with their orientation and SRAMs, the spine with the spill SRAM, and the clock trunk from clk to the four bank clock pins](runs/rtm_floorplan_run55.png)

Release 1.1 is commit 9a91263, whose clean-checkout `make signoff` is run 55 (Implementation
runs, Eleventh pass). The design is not signed off. Both levels end the sign-off command in
SIGNOFF PASS, also with `--release`, and flat timing across both levels meets setup, hold and the 595 ps insertion
target at every corner and every bank port budget in all four copies. Two of the project's own
checks still fail and are listed in `signoff/pending`: flat skew at SS (111.1 ps against 100; TT
and FF pass) and the bank's routed utilization (55.3% against the floorplan check's 54%). Release
1.1 adds the bank's clock balanced on extracted arrivals after routing, which brings the bank
sinks of the four copies within 30.3 ps of each other in flat timing, a flow that repeats: two
clean builds of 864bcca (runs 54 and 54b, one after the other at the same thread counts) wrote
the same database and netlist at every stage of both levels but one (the top's placement, below),
and the hand-off corrections. Release 1.0 (f1f3b97, run 53) stays buildable from its commit. The
commits after 9a91263 change documents and records only.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock, bank | 943 ps at SS | routed, extracted: setup +15.6 ps at SS, hold +1.2 ps at FF, functional and shift modes at SS, TT and FF; no electrical miss; SIGNOFF PASS | run 55 (clean checkout, 9a91263), sign-off |
| clock, top | 943 ps at SS | routed, extracted: setup +9.1 ps at SS, hold +4.9 ps at FF, both modes at SS, TT and FF; routing, DRC (on the deck's sample of windows), clock slew (44.8 ps at TT) and electrical clean; SIGNOFF PASS | run 55 (9a91263), sign-off |
| hit latency, all four banks | equal, at most 8 cycles | 8 cycles from every bank (max 8, min 8) | testbench `test=hits`, sign-off bench check of run 55 (9a91263) |
| hit throughput | at least 0.8 node per cycle | 1.000 node per cycle | testbench `test=workload`, sign-off bench check of run 55 (9a91263) |
| mutants | 26 of 30 and 14 of 20 caught | top 29 of 30 and 20 of 20 (survivor 10, see below); bank 29 of 30 and 20 of 20 (survivor 29, see below) | sign-off mutant check of run 55 (9a91263) |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage check of run 55 (9a91263) |
| bank cells | about 20,000 placed | 21,689 routed at FILL_DEPTH 6 (15,002 synthesized), 3,309.0 um2 of cells, 2,733 of them hold buffers | run 55 (9a91263), sign-off |
| top cells | about 18,000 | 68,146 routed, taps and filler aside (40,235 synthesized), 15,454 of them hold buffers; the specification (Sizes) gives run 53's hold buffers by cause | run 55 (9a91263) |
| bank outline | 52% utilization | 129.708 x 133.11 um (17,265 um2, limit 17,700), 51.7% of the outline and 52.5% of the core placed, 55.3% of the core routed | run 55 (9a91263) |
| top outline | 1.3 wide for 1 tall | 359.424 x 276.21 um, 1.301, channels 9.93 um (north banks on the die's M4 and M6 grids); no shape beyond the outline in the hand-off GDS and LEF | run 55 (9a91263), floorplan check; run 54 hand-off |
| clock insertion and skew | at most 595 ps, skew within 100 ps | flat, both levels: insertion 578.2 ps at SS (bank 3's return registers in the spine), skew 111.1 ps SS, 86.4 TT, 75.5 FF; bank alone 240.7 ps nominal at the latest, skew 27.1 ps, port skew 10.4 ps (sign-off) | run 55 (9a91263) |
| SLVT share | at most 32% of cells | bank 0.9% (191 of 21,689), top 6.2% (4,233 of 68,146), routed, taps and filler aside | run 55 (9a91263) |
| static IR drop | 1.0% in a bank, 1.5% at the top | bank 0.93%; top 1.06% (estimates, SRAM power as stated, fed at the chip's M8 crossings; the bank abstract's supply pins in segments) | run 55 (9a91263), sign-off |
| flat timing at both levels | closed with extracted parasitics | setup +9.1 ps SS, +131.7 TT, +188.8 FF; hold +11.7 ps SS, +8.9 TT, +1.2 FF; insertion and skew as above; every bank port within its budget in all four copies (`miss_valid` 533.2 of 565.8 ps, the nearest) | run 55 (9a91263) |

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
from one clean checkout (runs 53 and 55), the hand-off views from a clean checkout (`make
handoff`, runs 50, 52, 53, 54 and 55), every bank port within its budget in flat timing, and the top's clock trunk and
power grid.

RTL freeze is declared at commit 101d9d8 (the lane's registered translation compares). At
freeze the bank holds 3,211 um2 of cells and 5,979 um2 of SRAM macros (run 34). Later RTL
changes need a reason from a report, a review or a failing test.

Open: the two misses in `signoff/pending`, each with its attempts and best figure. Flat skew at
SS is now set by the top's own spine registers, bank 3's return registers (578.2 ps late) against
bank 3's fill registers (512.7 ps), while the bank sinks of the four copies lie within 30.3 ps of
each other. Below the point where two sinks' clock paths divide, the early arrival lies 14.6%
under the late one at SS, not the 10% of the derates, because the early analysis uses the low end
of the Liberty pin capacitance ranges, so every 100 ps below the divide costs about 15 ps of skew
(Specification, Clocks). The top's tap trees are still balanced on the tree stage's estimate
only, and the delay that every branch shares sits below the divide (design review R35). The bank's
utilization excess is its hold buffers (2,733 in run 55), gate clones and leaf delay cells; about
a third of run 53's hold buffers were needed at sign-off.

Repeatability: two clean builds of 864bcca (runs 54 and 54b) agree on the checksum of every
stage's database, netlist, GDS and SPEF of both levels except the top's `placed.odb`, in which
the placement's mirroring step flipped 8 cells differently; the tree stage sets every cell to
its row's orientation, and every later stage is equal. The mirroring step is still in the flow.
The release commit 9a91263 adds the bank's routed clock balance to 864bcca; it was built once
(run 55), whose bank stages equal run 54's up to routing and whose balanced bank equals a separate
run of that stage (trial 54e). Two builds of 9a91263 itself were not made.

Release 1.0 and run 54 passed or failed on thin margins that moved between builds: run 54 missed
the top's setup by 2.5 ps (`u_front.resolve_slot[4]` into a lane, launched from the north core
tree and captured from the south one) and so ended the top's sign-off in SIGNOFF FAIL; run 55
meets it by 9.1 ps. The review of the routed clock balance (R36 to R39) left it open that the
balance can make the return registers' leaves earlier at FF (flat boundary hold 1.2 ps at FF in
run 55) and that its guard does not time each mode alone.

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
| floorplan and chains: utilization, keep-outs, pin sides and layers, macro orientation, Vt mix, aspect, channels, every scan chain traced | `make bank-check top-check` | clean at both levels after placement; seen to fail on two bad settings files; on run 55's final databases the top is clean and the bank's routed utilization (55.3%) is over the 54% bound (listed) |
| top power grid: every M7 strap over a bank lands on each of the bank's M6 supply straps | part of `make top-pdn` (`flow/pdn_top.tcl`) | 300 via arrays a net on each bank in runs 47 and 48; seen to stop the stage on a grid with one via removed |
| four-state reset simulation (Icarus) | `make reset-xsim` | no control output unknown after reset (RTL and netlists); seen to fail on a stuck-unknown case |
| scan shift through every chain | `make scan-sim-bank scan-sim-top` | run 55's routed netlists: the bank's 4 chains pass and the top's 21 chains pass (28 min) |
| flat timing across both levels | `make flat` | written and seen to fail on a late bank clock; also writes the spine time used at each bank port against the bank's budgets (`port_budgets.txt`); on run 55: setup, hold and insertion met at SS, TT and FF, every port within budget, skew met at TT (86.4 ps) and FF (75.5 ps); fails skew at SS (111.1 ps) (listed) |

## Tools

The project needs the machine's `signoff` command, which is its sign-off; only `SIGNOFF PASS`
counts as signed off. It also needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
KLayout, Icarus Verilog, the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`) and, for `make model`, Debian's `rumur`.

## Use

| command | what it does |
|---|---|
| `make test` | the checks of every landing (the CI test command): the sign-off command's lock, design, bench, coverage and mutant checks, the reset simulation and its bad case, the proofs of the two surviving mutants, the bank through placement, the early constraint checks of both levels and the floorplan check with its bad cases |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on the bank and then the top, and the own checks (`make checks`); several hours |
| `make bench` | the top-level testbench, every run of `tb/runs.txt` |
| `make bank-test` | the bank unit test at FILL_DEPTH 2 to 6 |
| `make proof` | the proofs that the two surviving mutants change no port under the interface contract, each also run where it must fail (about 2 min) |
| `make model` | the Murphi models of the freeze protocol and the bank pipeline (outside CI) |
| `make bank-gds`, `make top-gds` | the flow of each level to its GDS: synthesis, floorplan, scan, power grid, placement with chain stitching, clock tree, global and detailed routing, in the bank the clock balanced on extracted arrivals (threshold-voltage swaps of clock cells), the ECO stage (threshold-voltage swaps for the last setup, slew and small hold misses), fill and extraction |
| `make bank-abstract` | the bank's LEF and its Liberty at SS, TT and FF, each corner in a session of its own |
| `make handoff` | the hand-off views in `build/handoff/` from the final databases (built from a clean checkout in runs 50, 52, 53, 54 and 55): the top's GDS with the bank's layout merged in, the bank's GDS and LEF beside it, the top's LEF, Liberty of both levels at SS, TT and FF (one corner a session, no driving cell on the clock ports), the final netlists, SPEF of both levels named per corner (one extraction, the same parasitics at every corner) and the SDC of both levels in the `func` and `shift` modes, both the project's own and as the timer writes them on the final database (`*_written.sdc`, self-contained, the ones that integration reads) |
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
