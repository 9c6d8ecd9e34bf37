# Paaliaq-RTM

Paaliaq-RTM is the BVH node-fetch port of a GPU ray unit. Two traversal pipes send node fetches
(a 43-bit virtual line address and a 7-bit ray ID); the block translates the address, looks the
line up in one of four 16 KB node-cache banks and returns the 64-byte node as two 256-bit beats.
Bank misses merge onto one L1 port. A translation fault freezes the ray, parks its traversal stack
in a spill SRAM and replays the fetch once the fault buffer resolves it. It is built in ASAP7 for
943 ps at SS (0.63 V, 100 C) as a top level `rtm` with four placed copies of one hardened bank
partition `rtm_bank`, 21 SRAM macros in all.

![Routed block, run 52: four banks with their data SRAMs, the spine between them and the spill SRAM in its south third, M2 to M4 drawn](runs/rtm_block_run52.png)

The design is not signed off, though both levels end the sign-off command in SIGNOFF PASS in the
same clean-checkout `make signoff` (run 52, commit b231ed2, ninth pass, see
`runs/rtm_ninth_pass.rst`), and also with `--release`. Two of the project's own checks still fail and are listed in
`signoff/pending`. Flat timing across both levels meets setup and hold at every corner and every
bank port budget in all four copies, and meets skew at TT (95.8 ps) and FF (78.0 ps), but misses
skew at SS (130.3 ps against 100) and, by 3.8 ps on three top registers of one clock leaf, the
595 ps insertion target at SS. The bank's routed utilization is 55.5% against the floorplan
check's 54%. Release 1.0 is not made: a release with listed misses needs three attempts at
each, and the insertion miss has had none in its present form and the utilization two. The
current commit adds two flow changes after run 52 that no clean run has tested yet (see Status).
## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock, bank | 943 ps at SS | routed, extracted: setup +10.7 ps at SS, hold +0.3 ps at FF, functional and shift modes at SS, TT and FF; no electrical miss; SIGNOFF PASS | run 52 (clean checkout, b231ed2), sign-off |
| clock, top | 943 ps at SS | routed, extracted: setup +1.0 ps at SS, hold +3.9 ps at FF, both modes at SS, TT and FF; routing, DRC (on the deck's sample of windows), clock slew (39.0 ps at TT) and electrical clean; SIGNOFF PASS | run 52 (b231ed2), sign-off |
| hit latency, all four banks | equal, at most 8 cycles | 8 cycles from every bank (max 8, min 8) | testbench `test=hits`, sign-off bench check |
| hit throughput | at least 0.8 node per cycle | 1.000 node per cycle | testbench `test=workload` |
| mutants | 26 of 30 and 14 of 20 caught | top 29 of 30 and 20 of 20 (survivor 10, see below); bank 29 of 30 and 20 of 20 (survivor 29, see below) | sign-off mutant check |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage check |
| bank cells | about 20,000 placed | 21,558 routed at FILL_DEPTH 6 (15,002 synthesized), 3,342.4 um2 of cells | run 52 (b231ed2), sign-off |
| top cells | about 18,000 | 67,729 routed, taps and filler aside (40,235 synthesized); the specification (Sizes) gives run 48's by cause | run 52 (b231ed2) |
| bank outline | 52% utilization | 129.708 x 133.11 um (17,265 um2, limit 17,700), 52.0% of the outline and 52.9% of the core placed, 55.5% of the core routed | run 52 (b231ed2) |
| top outline | 1.3 wide for 1 tall | 359.424 x 276.21 um, 1.301, channels 9.93 um (north banks on the die's M4 and M6 grids) | run 46 |
| clock insertion and skew | at most 595 ps, skew within 100 ps | flat, both levels: insertion 598.8 ps at SS (three spine registers of bank 1 on one leaf), skew 130.3 ps SS, 95.8 TT, 78.0 FF; bank alone 261.9 ps, skew 51.3 ps, port skew 14.3 ps (sign-off). Run 51 (34050d5): insertion 578.2 ps, skew 138.5 ps SS | run 52 (b231ed2) |
| SLVT share | at most 32% of cells | bank 0.5% (102 of 21,558), top 7.6% (5,117 of 67,729), routed, taps and filler aside | run 52 (b231ed2) |
| static IR drop | 1.0% in a bank, 1.5% at the top | bank 0.97%; top 1.06% (estimates, SRAM power as stated, fed at the chip's M8 crossings; the bank abstract's supply pins in segments) | run 52 (b231ed2), sign-off |
| flat timing at both levels | closed with extracted parasitics | setup +1.0 ps SS, +148.8 TT, +210.5 FF; hold +16.5 ps SS, +10.8 TT, +0.2 FF; insertion and skew as above; every bank port within its budget in all four copies (`miss_valid` 516.6 of 565.8 ps, the nearest) | run 52 (b231ed2) |

Every figure that involves an SRAM rests on its typical-only Liberty and is an estimate.

The top is far larger than the plan's 18,000 cells. Most of it is planned function: the 32
frozen-ray entries with their spill path (the front alone synthesizes to about 19,000 cells) and
the four 520-bit stage-6 registers beside the banks with the return select. The specification
(Sizes) gives the breakdown. Hold buffers are the other large share at both levels, and the run
records of the full passes (`runs/rtm_first_full_pass.rst`, `runs/rtm_second_full_pass.rst`,
`runs/rtm_third_full_pass.rst`) give their causes.

## Status

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the design review table
(`doc/design_review.rst`), the two Murphi models (`make model`), the full RTL at FILL_DEPTH 6,
the self-checking testbench (eleven runs, all passing, 100% line and branch coverage at both
levels, in CI), the bank, front and spine unit tests, constraints for both levels in the `func`
and `shift` modes, scan stitching with its checks, both levels from RTL to GDS with SIGNOFF PASS
from one clean checkout (run 52), the hand-off views from a clean checkout (`make handoff`, runs
50 and 52), every bank port within its budget in flat timing, and the top's clock trunk and
power grid.

RTL freeze is declared at commit 101d9d8 (the lane's registered translation compares). At
freeze the bank holds 3,211 um2 of cells and 5,979 um2 of SRAM macros (run 34). Later RTL
changes need a reason from a report, a review or a failing test.

Open: the misses in `signoff/pending`. The ninth pass (`runs/rtm_ninth_pass.rst`) rebuilt the
bank's clock with its gate clones as leaf drivers, cut at the SRAM columns (routed spread 53 ps
for 74), moved the top's far spine registers onto the core tree, and holds every bank port to
its budget in the top's setup repair, which closed the two port misses. Flat skew at SS is now
set by two groups of the top's own sinks, both traced: a split leaf of bank 1's tap that was late
at the tree stage (also the insertion miss) and bank 3's fill patches, whose tap tree routed
40 ps earlier than its placement estimate. The bank's utilization excess is hold cells on the
fill data inputs and on the line registers' scan paths. Run 51 (34050d5, before these changes)
showed two weaknesses that run 52 did not hit: a 68-load net in the bank over the slew limit, and
a short M6 stub of the trunk at twice the width that breaks M6.W.3. The flow after run 52 caps
the bank's repair fanout at 40 and draws the trunk at five times the width; no clean run has
tested either yet.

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
| floorplan and chains: utilization, keep-outs, pin sides and layers, macro orientation, Vt mix, aspect, channels, every scan chain traced | `make bank-check top-check` | clean at both levels after placement; seen to fail on two bad settings files; on run 52's final databases the top is clean and the bank's routed utilization (55.5%) is over the 54% bound (listed) |
| top power grid: every M7 strap over a bank lands on each of the bank's M6 supply straps | part of `make top-pdn` (`flow/pdn_top.tcl`) | 300 via arrays a net on each bank in runs 47 and 48; seen to stop the stage on a grid with one via removed |
| four-state reset simulation (Icarus) | `make reset-xsim` | no control output unknown after reset (RTL and netlists); seen to fail on a stuck-unknown case |
| scan shift through every chain | `make scan-sim-bank scan-sim-top` | run 52's routed netlists: the bank's 4 chains pass and the top's 21 chains pass (34 min) |
| flat timing across both levels | `make flat` | written and seen to fail on a late bank clock; also writes the spine time used at each bank port against the bank's budgets (`port_budgets.txt`); on run 52: setup and hold met at SS, TT and FF, every port within budget, skew met at TT (95.8 ps) and FF (78.0 ps); fails skew at SS (130.3 ps) and insertion at SS (598.8 ps) (listed) |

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
| `make bank-gds`, `make top-gds` | the flow of each level to its GDS: synthesis, floorplan, scan, power grid, placement with chain stitching, clock tree, global and detailed routing, the ECO stage (threshold-voltage swaps for the last setup, slew and small hold misses), fill and extraction |
| `make bank-abstract` | the bank's LEF and its Liberty at SS, TT and FF, each corner in a session of its own |
| `make handoff` | the hand-off views in `build/handoff/` from the final databases (built from a clean checkout in runs 50 and 52): the top's GDS with the bank's layout merged in, the bank's GDS and LEF beside it, the top's LEF, Liberty of both levels at SS, TT and FF (one corner a session, no driving cell on the clock ports), the final netlists, SPEF of both levels named per corner (one extraction, the same parasitics at every corner) and the SDC of both levels in the `func` and `shift` modes |
| `make handoff` (reports) | in `build/handoff/reports/`: the pin order of both levels, timing of both levels in both modes at SS, TT and FF (worst paths of each path group, every port against its budget), the bank port budgets with the spine time and slack in each of the four copies, and flat insertion and skew at every clock sink; runs the flat timing of `make flat` first where its results are out of date, and takes its figures whether or not it passes |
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
