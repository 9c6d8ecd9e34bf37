# Paaliaq-RTM

Paaliaq-RTM is the BVH node-fetch port of a GPU ray unit. Two traversal pipes send node fetches
(a 43-bit virtual line address and a 7-bit ray ID); the block translates the address, looks the
line up in one of four 16 KB node-cache banks and returns the 64-byte node as two 256-bit beats.
Bank misses merge onto one L1 port. A translation fault freezes the ray, parks its traversal stack
in a spill SRAM and replays the fetch once the fault buffer resolves it. It is built in ASAP7 for
943 ps at SS (0.63 V, 100 C) as a top level `rtm` with four placed copies of one hardened bank
partition `rtm_bank`, 21 SRAM macros in all.

![Routed bank](runs/rtm_bank_routed.png)

The design is not signed off. The bank is routed to GDS and its full sign-off run passes
(run 34, see `runs/`). The top (run 37, the committed floorplan) is globally routed and its
detailed routing, stopped after five iterations in this first pass, left 856 violations. Its global
routes detour 433 nets that the repair changed, which costs up to 1.5 ns of setup; global-route
probes on its clock-tree database (runs 38 to 40) found the causes, and the flow now routes the
top with them removed (see Status; run 41: setup -15.4 ps at global route). Run 37 was still
taken to GDS, flat timing and a sign-off run, which was stopped before its drc and ir checks:
every miss known so far is in `signoff/pending`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock, bank | 943 ps at SS | routed, extracted: setup +14.8 ps at SS, hold +2.3 ps at FF, functional and shift modes at SS, TT and FF | run 34, sign-off |
| clock, top | 943 ps at SS | routed with 856 violations, extracted: setup -1,335.5 ps at SS on detoured nets, hold -18.6 ps SS / -41.9 ps FF (flat); current global-route stage: -15.4 ps | runs 37 and 41 |
| hit latency, all four banks | equal, at most 8 cycles | 8 cycles from every bank (max 8, min 8) | testbench `test=hits`, sign-off bench check |
| hit throughput | at least 0.8 node per cycle | 1.000 node per cycle | testbench `test=workload` |
| mutants | 26 of 30 and 14 of 20 caught | top 29 of 30 and 20 of 20 (survivor 10, see below); bank 29 of 30 and 20 of 20 (survivor 29, see below) | sign-off mutant check |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage check |
| bank cells | about 20,000 placed | 20,699 routed at FILL_DEPTH 6 (15,001 synthesized), 2,689 of them hold buffers | run 34 |
| top cells | about 18,000 | 60,215 after the clock tree (40,240 synthesized), 5,360 of them hold buffers, most on shift paths; see the size note below | run 37 |
| bank outline | 52% utilization | 129.708 x 133.11 um, 52.9% placed, 54.7% routed | runs 17 and 34 |
| top outline | 1.3 wide for 1 tall | 359.424 x 276.21 um, 1.301, channels 9.93 um (north banks on the die's M4 and M6 grids) | run 37 |
| clock insertion and skew | at most 595 ps, skew within 100 ps | bank alone 291 ps, skew 70 ps, port skew 37 ps (sign-off); both levels estimated at 509.7 to 586.9 ps nominal, 77.2 ps, after the top's tree | runs 34 and 37 |
| SLVT share | at most 32% of cells | bank 1.4% (295 of 20,699), top 5.5% (3,335 of 60,215) after its tree | runs 34 and 37 |
| static IR drop | 1.0% in a bank, 1.5% at the top | bank 0.70% (estimate, SRAM power as stated); top not routed | run 34 |
| flat timing at both levels | closed with extracted parasitics | setup -1,335.5 ps SS, hold -41.9 ps FF, insertion 648.1 ps SS, skew 223.3 ps | run 37 |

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
and `shift` modes, scan stitching with its checks, the bank from RTL to GDS and views with a
passing sign-off run, and the top's clock trunk.

RTL freeze is declared at commit 101d9d8 (the lane's registered translation compares). At
freeze the bank holds 3,211 um2 of cells and 5,979 um2 of SRAM macros (run 34). Later RTL
changes need a reason from a report, a review or a failing test.

Open: the misses in `signoff/pending`. Run 37's global route took 68 minutes, most of it in
congestion iterations that ended only when the router dropped the double spacing of one gated
clock root. The repair on it then worked (setup -91.2 to +28.3 ps, hold to +10.0 ps), but the
incremental route of the nets that it changed detoured 433 of them around the tracks that the
first route had filled, up to 780 um, so the stage ended at -1,522 ps of setup and 47 slew
violations. Its guides fill M2 and M3 across the spine while M5 to M7 stay mostly empty
(`runs/rtm_guides_run37.png`). Global routes of the same clock-tree database without the clock
nets' non-default rules and with M2 and M3 derated more and M5 to M7 less (runs 39 and 40) took
6.6 and 11 minutes, and fewer nets were detoured. `flow/grt.tcl` now does that at the top and
routes the repaired top globally once more as a whole; that stage has not yet been carried
through to detailed routing. Run 37's detailed routing went on from its detoured guides so that
the rest of the flow could be run: 856 violations after five iterations, then GDS, flat timing
(setup -1,335.5 ps at SS on the detoured nets, hold -18.6 to -41.9 ps, skew 223.3 ps), the scan
shift simulation (all 21 chains pass on the routed netlists) and a sign-off run without a
verdict (`runs/rtm_top_routing.rst`). The rebudget of the bank's port budgets waits for a top
without detours; `make flat` now writes the spine time used at every bank port against its
budget for it.

Two mutants survive. Top mutant 10 changes the APB side's request index only while no counter
read is open, and bank mutant 29 loads the fill buffer's beat valid with the value that the
reset gives, because the bank's `fill_valid` is low in every cycle of the bank's reset. No test
at the block's ports was found for either, and neither has a proof of equivalence.

Own checks, outside the sign-off command:

| check | command | result |
|---|---|---|
| floorplan and chains: utilization, keep-outs, pin sides and layers, macro orientation, Vt mix, aspect, channels, every scan chain traced | `make bank-check top-check` | clean at both levels after placement; seen to fail on two bad settings files |
| four-state reset simulation (Icarus) | `make reset-xsim` | no control output unknown after reset (RTL and netlists); seen to fail on a stuck-unknown case |
| scan shift through every chain | `make scan-sim-bank scan-sim-top` | bank: 4 chains pass on its routed netlist (run 33, which differs from run 34 only in two buffers' threshold voltage); top: 21 chains pass on run 37's routed netlist with the routed bank's (36 min) |
| flat timing across both levels | `make flat` | written and seen to fail on a late bank clock; also writes the spine time used at each bank port against the bank's budgets (`port_budgets.txt`); on run 37: fails setup, hold, insertion (SS 648.1 ps) and skew (223.3 ps) |

## Tools

The project needs the machine's `signoff` command, which is its sign-off; only `SIGNOFF PASS`
counts as signed off. It also needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
KLayout, Icarus Verilog, the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`) and, for `make model`, Debian's `rumur`.

## Use

| command | what it does |
|---|---|
| `make test` | the checks of every landing (the CI test command): the sign-off command's lock, design, bench, coverage and mutant checks, the reset simulation and its bad case, the bank through placement, the early constraint checks of both levels and the floorplan check with its bad cases |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on the bank and then the top, and the own checks (`make checks`); several hours |
| `make bench` | the top-level testbench, every run of `tb/runs.txt` |
| `make bank-test` | the bank unit test at FILL_DEPTH 2 to 6 |
| `make model` | the Murphi models of the freeze protocol and the bank pipeline (outside CI) |
| `make bank-gds`, `make top-gds` | the flow of each level to its GDS: synthesis, floorplan, scan, power grid, placement with chain stitching, clock tree, global and detailed routing, the ECO stage (threshold-voltage swaps for the last setup misses), fill and extraction |
| `make bank-abstract` | the bank's LEF and its Liberty at SS, TT and FF, each corner in a session of its own |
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
