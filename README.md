# Paaliaq-RTM

Paaliaq-RTM is the BVH node-fetch port of a GPU ray unit. Two traversal pipes send node fetches
(a 43-bit virtual line address and a 7-bit ray ID); the block translates the address, looks the
line up in one of four 16 KB node-cache banks and returns the 64-byte node as two 256-bit beats.
Bank misses merge onto one L1 port. A translation fault freezes the ray, parks its traversal stack
in a spill SRAM and replays the fetch once the fault buffer resolves it. It is built in ASAP7 for
943 ps at SS (0.63 V, 100 C) as a top level `rtm` with four placed copies of one hardened bank
partition `rtm_bank`, 21 SRAM macros in all.

![Routed bank](runs/rtm_bank_routed.png)

The design is not signed off. The bank signs off on its own: its full sign-off run ends in
SIGNOFF PASS (run 45, run again on the current GDS). The top (run 48, sixth full pass, see
`runs/rtm_sixth_pass.rst`) has had its sign-off run in full with the routed bank: SIGNOFF OPEN,
26 checks passed, among them lvs, drc, routing, crossings, ir (1.12%) and hold at SS, TT and FF.
What is left at the top is in `signoff/pending`: setup 5.3 ps short at SS on 8 endpoints, 9 slew
misses at SS (the lockup latch that ends chain 0 and its port buffer), and clock slew up to
133.1 ps at TT against 60. Flat timing across both levels meets hold at SS and TT (-1.9 ps at FF)
and misses setup by 4.7 ps at SS; the clock misses its insertion (625.2 ps at SS) and skew
(155.3 ps) targets.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock, bank | 943 ps at SS | routed, extracted: setup +11.2 ps at SS, hold +0.5 ps, functional and shift modes at SS, TT and FF; no electrical miss; SIGNOFF PASS | run 45, sign-off |
| clock, top | 943 ps at SS | routed with 0 violations, extracted: hold met at SS, TT and FF in both modes (+0.9 ps); setup -5.3 ps at SS on 8 endpoints (listed) | run 48, sign-off |
| hit latency, all four banks | equal, at most 8 cycles | 8 cycles from every bank (max 8, min 8) | testbench `test=hits`, sign-off bench check |
| hit throughput | at least 0.8 node per cycle | 1.000 node per cycle | testbench `test=workload` |
| mutants | 26 of 30 and 14 of 20 caught | top 29 of 30 and 20 of 20 (survivor 10, see below); bank 29 of 30 and 20 of 20 (survivor 29, see below) | sign-off mutant check |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage check |
| bank cells | about 20,000 placed | 20,750 routed at FILL_DEPTH 6 (15,002 synthesized), 3,217.1 um2 of cells | run 45, sign-off |
| top cells | about 18,000 | 69,496 routed, taps and filler aside (40,235 synthesized), most of the difference hold, repair and clock delay buffers; see the size note below | run 48 |
| bank outline | 52% utilization | 129.708 x 133.11 um, 52.9% placed, 54.7% routed | runs 17 and 45 |
| top outline | 1.3 wide for 1 tall | 359.424 x 276.21 um, 1.301, channels 9.93 um (north banks on the die's M4 and M6 grids) | run 46 |
| clock insertion and skew | at most 595 ps, skew within 100 ps | flat, both levels: insertion 625.2 ps at SS (a top register, `bank_fill_data[492]`), skew 155.3 ps SS, 126.1 TT, 115.7 FF; bank alone 288 ps, skew 66 ps, port skew 34 ps (sign-off) | runs 45 and 48 |
| SLVT share | at most 32% of cells | bank 0.5% (106 of 20,750, run 45), top 5.3% (3,670 of 69,496), routed, filler aside | runs 45 and 48 |
| static IR drop | 1.0% in a bank, 1.5% at the top | bank 0.70% VDD, 0.64% VSS (run 45); top 1.12% VDD at the spine's west edge, 0.99% VSS (estimates, SRAM power as stated, fed at the chip's M8 crossings; the bank abstract's supply pins in segments, see below) | runs 45 and 48, sign-off |
| flat timing at both levels | closed with extracted parasitics | setup -4.7 ps SS, +138.9 TT, +208.0 FF; hold +25.6 ps SS, +10.5 TT, -1.9 FF; insertion and skew as above; `miss_valid` uses 648.3 of its 565.8 ps port budget | runs 45 and 48 |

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

Open: the misses in `signoff/pending`. The sixth full pass (`runs/rtm_sixth_pass.rst`) rebuilt
the top twice on the bank of run 45. The static IR drop at the top came from how the sign-off's
IR solver takes a hardened block's current: at the centre of each of its supply pin shapes, so
one M6 shape a strap put each bank's 71 mA into its middle column (2.49% in run 46). The bank's
abstract now writes those pins as segments between the top's M7 pairs (the same metal), and the
top reads 1.12%. The top's tree had been balanced to a bank clock view from the bank's tree
stage, 35 to 45 ps later than the routed bank clocked from the top's BUFx24; the view now comes
from the routed bank. Bank-facing registers far from their bank go on the core tree, long leaf
nets are split and early leaves are delayed toward each tap tree's late end. Flat skew fell from
208.4 to 155.3 ps at SS; it is still over 100 ps, and the bank's own tree spans 70 ps (230.0 to
300.2 ps with the top's driver). Two trials of leaf balancing inside the bank, at the clock tree
and at global route, did not narrow the routed tree or broke hold, and were not kept.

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
| floorplan and chains: utilization, keep-outs, pin sides and layers, macro orientation, Vt mix, aspect, channels, every scan chain traced | `make bank-check top-check` | clean at both levels after placement; seen to fail on two bad settings files; on the final databases the bank's routed utilization (54.7%) is over the 54% bound, and on run 48's top one pin box (`scan_in[8]`) starts 4 nm inside the 1 um margin beside a bank (both listed) |
| top power grid: every M7 strap over a bank lands on each of the bank's M6 supply straps | part of `make top-pdn` (`flow/pdn_top.tcl`) | 300 via arrays a net on each bank in runs 47 and 48; seen to stop the stage on a grid with one via removed |
| four-state reset simulation (Icarus) | `make reset-xsim` | no control output unknown after reset (RTL and netlists); seen to fail on a stuck-unknown case |
| scan shift through every chain | `make scan-sim-bank scan-sim-top` | bank: 4 chains pass on run 45's routed netlist; top: 21 chains pass on run 48's routed netlist with run 45's (30 min) |
| flat timing across both levels | `make flat` | written and seen to fail on a late bank clock; also writes the spine time used at each bank port against the bank's budgets (`port_budgets.txt`); on runs 45 and 48: fails setup at SS (-4.7 ps), hold at FF (-1.9 ps), insertion (SS 625.2 ps) and skew (155.3 ps SS); `miss_valid` over its port budget (648.3 of 565.8 ps) |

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
