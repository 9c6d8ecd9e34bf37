# Paaliaq-RTM

Paaliaq-RTM is the BVH node-fetch port of a GPU ray unit. Two traversal pipes send node fetches
(a 43-bit virtual line address and a 7-bit ray ID); the block translates the address, looks the
line up in one of four 16 KB node-cache banks and returns the 64-byte node as two 256-bit beats.
Bank misses merge onto one L1 port. A translation fault freezes the ray, parks its traversal stack
in a spill SRAM and replays the fetch once the fault buffer resolves it. It is built in ASAP7 for
943 ps at SS (0.63 V, 100 C) as a top level `rtm` with four placed copies of one hardened bank
partition `rtm_bank`, 21 SRAM macros in all.

![Routed block, run 49: four banks with their data SRAMs, the spine between them and the spill SRAM in its south third, M2 to M4 drawn](runs/rtm_block_run49.png)

The design is not signed off. The bank signs off on its own: run 49's full sign-off run ends in
SIGNOFF PASS. The top (run 49, seventh full pass, see `runs/rtm_seventh_pass.rst`) has had its
sign-off run in full with the routed bank: setup and hold now pass at SS, TT and FF in both modes,
and what is left is in `signoff/pending`: 21 routing shapes and 10 DRC markers on the trunk's
new rule of twice the width (which M4's width rules forbid), 13 slew misses at SS and clock slew
up to 84.8 ps at TT against 60 (36 pins). Flat timing across both
levels meets setup and hold at every corner; the clock misses its insertion (607.4 ps at SS) and
skew (146.5 ps at SS, 108.8 at TT; 87.8 at FF passes) targets, mainly through the bank's routed
tree, whose root net routes 19 ps longer than its estimate.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock, bank | 943 ps at SS | routed, extracted: setup +10.3 ps at SS, hold +0.7 ps, functional and shift modes at SS, TT and FF; no electrical miss; SIGNOFF PASS | run 49 (scripts at 469124c), sign-off |
| clock, top | 943 ps at SS | routed, extracted: setup +11.9 ps and hold +7.9 ps, met at SS, TT and FF in both modes; 21 routing shapes and 10 DRC markers on the trunk's rule (listed) | run 49 (40a1827), sign-off |
| hit latency, all four banks | equal, at most 8 cycles | 8 cycles from every bank (max 8, min 8) | testbench `test=hits`, sign-off bench check |
| hit throughput | at least 0.8 node per cycle | 1.000 node per cycle | testbench `test=workload` |
| mutants | 26 of 30 and 14 of 20 caught | top 29 of 30 and 20 of 20 (survivor 10, see below); bank 29 of 30 and 20 of 20 (survivor 29, see below) | sign-off mutant check |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage check |
| bank cells | about 20,000 placed | 21,681 routed at FILL_DEPTH 6 (15,002 synthesized), 3,396.3 um2 of cells | run 49 (469124c), sign-off |
| top cells | about 18,000 | 67,479 routed, taps and filler aside (40,235 synthesized), 14,754 of them hold buffers and 4,039 clock cells; the specification (Sizes) gives run 48's by cause | run 49 (40a1827) |
| bank outline | 52% utilization | 129.708 x 133.11 um (17,265 um2, limit 17,700), 52.0% of the outline and 52.9% of the core placed, 55.8% of the core routed | run 49 (469124c) |
| top outline | 1.3 wide for 1 tall | 359.424 x 276.21 um, 1.301, channels 9.93 um (north banks on the die's M4 and M6 grids) | run 46 |
| clock insertion and skew | at most 595 ps, skew within 100 ps | flat, both levels: insertion 607.4 ps at SS (a top register, `u_front.u_xlate.entry_page[235]`), skew 146.5 ps SS, 108.8 TT, 87.8 FF; bank alone 291 ps, skew 64 ps, port skew 31 ps (sign-off) | run 49 (40a1827) |
| SLVT share | at most 32% of cells | bank 1.1% (232 of 21,681), top 6.8% (4,594 of 67,479), routed, taps and filler aside | run 49 (40a1827) |
| static IR drop | 1.0% in a bank, 1.5% at the top | bank 0.70% VDD (run 49); top 1.16% VDD at the west spine taps, 1.04% VSS (estimates, SRAM power as stated, fed at the chip's M8 crossings; the bank abstract's supply pins in segments) | run 49 (40a1827), sign-off |
| flat timing at both levels | closed with extracted parasitics | setup +11.9 ps SS, +161.3 TT, +220.2 FF; hold +19.9 ps SS, +9.4 TT, +1.6 FF; insertion and skew as above; `miss_valid` uses 603.4 of its 565.8 ps port budget | run 49 (40a1827) |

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
and `shift` modes, scan stitching with its checks, the bank from RTL to GDS and views (run 45's
sign-off run: SIGNOFF PASS), and the top's clock trunk and power grid.

RTL freeze is declared at commit 101d9d8 (the lane's registered translation compares). At
freeze the bank holds 3,211 um2 of cells and 5,979 um2 of SRAM macros (run 34). Later RTL
changes need a reason from a report, a review or a failing test.

Open: the misses in `signoff/pending`. The seventh full pass (`runs/rtm_seventh_pass.rst`)
rebuilt both levels with the clock planned again as one structure through both levels
(specification, Clocks), after a review of that plan (design review, R19 to R29). Clock gates
are cloned by location so that gated registers start beside their patch, every leaf of the bank
and of each top tap tree is delayed to its tree's latest leaf, the top's own registers are tapped
at the end of each leg beside the bank pins, and the trunk carries a non-default rule. Top setup
and hold now meet in sign-off and in flat timing at every corner, the clock slew misses fell from
1,040 to 36 pins, and the flat skew from 155.3 to 146.5 ps at SS. The bank's tree met its 30 ps
share on the estimate in a trial but not in the built pass (43 ps), and after routing it spans
68.5 ps: one root net of the bank routes 19 ps longer than estimated. The trunk's rule of twice
the width left 21 routing shapes and 10 DRC markers. Both are the next changes (record, end).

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
| floorplan and chains: utilization, keep-outs, pin sides and layers, macro orientation, Vt mix, aspect, channels, every scan chain traced | `make bank-check top-check` | clean at both levels after placement; seen to fail on two bad settings files; on run 49's final databases the top is clean and the bank's routed utilization (55.8%) is over the 54% bound (listed) |
| top power grid: every M7 strap over a bank lands on each of the bank's M6 supply straps | part of `make top-pdn` (`flow/pdn_top.tcl`) | 300 via arrays a net on each bank in runs 47 and 48; seen to stop the stage on a grid with one via removed |
| four-state reset simulation (Icarus) | `make reset-xsim` | no control output unknown after reset (RTL and netlists); seen to fail on a stuck-unknown case |
| scan shift through every chain | `make scan-sim-bank scan-sim-top` | bank: 4 chains pass on run 45's routed netlist; top: 21 chains pass on run 49's routed netlists (33 min) |
| flat timing across both levels | `make flat` | written and seen to fail on a late bank clock; also writes the spine time used at each bank port against the bank's budgets (`port_budgets.txt`); on run 49: setup and hold met at SS, TT and FF; fails insertion (607.4 ps at SS) and skew (146.5 ps SS, 108.8 TT; FF passes), `miss_valid` over its port budget (603.4 of 565.8 ps) |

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
| `make handoff` | the hand-off views in `build/handoff/` from the final databases: the top's GDS with the bank's layout merged in, the bank's GDS and LEF beside it, the top's LEF, Liberty of both levels at SS, TT and FF (one corner a session, no driving cell on the clock ports), the final netlists, SPEF of both levels named per corner (one extraction, the same parasitics at every corner) and the SDC of both levels in the `func` and `shift` modes |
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
