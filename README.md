# Paaliaq-RTM

Paaliaq-RTM is the BVH node-fetch port of a GPU ray unit. Two traversal pipes send node fetches
(a 43-bit virtual line address and a 7-bit ray ID); the block translates the address, looks the
line up in one of four 16 KB node-cache banks and returns the 64-byte node as two 256-bit beats.
Bank misses merge onto one L1 port. A translation fault freezes the ray, parks its traversal stack
in a spill SRAM and replays the fetch once the fault buffer resolves it. It is built in ASAP7 for
943 ps at SS (0.63 V, 100 C) as a top level `rtm` with four placed copies of one hardened bank
partition `rtm_bank`, 21 SRAM macros in all.

![Top level after placement](runs/rtm_place.png)

The design is not signed off. The bank has been routed to GDS and run through the full
sign-off, which fails on a few timing and electrical items listed in `signoff/pending`; the top
has been taken through its clock tree into global routing, and its routing, GDS and sign-off
run are still to come.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock, bank | 943 ps at SS | routed, extracted: setup -5.0 ps on 4 SRAM write-data endpoints; functional hold clean at SS, TT and FF; shift hold -35.6 ps on 4 endpoints | run 23, sign-off |
| clock, top | 943 ps at SS | after its clock tree, estimated wires: -43.5 ps on the pipe request to translation compare path (TNS -1,071 ps) | run 25 |
| hit latency, all four banks | equal, at most 8 cycles | 8 cycles from every bank (max 8, min 8) | testbench `test=hits`, sign-off bench check |
| hit throughput | at least 0.8 node per cycle | 1.000 node per cycle | testbench `test=workload` |
| mutants | 26 of 30 and 14 of 20 caught | top 27 of 30 and 16 of 20; bank 28 of 30 and 18 of 20 | sign-off mutant check |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage check |
| bank cells | about 20,000 placed | 25,281 routed at FILL_DEPTH 6 (15,001 synthesized), 7,091 of them hold buffers | run 23 |
| top cells | about 18,000 | about 58,000 after the clock tree (35,445 synthesized), 11,954 of them hold buffers; see the size note below | run 25 |
| bank outline | 52% utilization | 129.708 x 133.11 um, 52.9% placed, 56.6% routed | runs 17 and 23 |
| top outline | 1.3 wide for 1 tall | 359.424 x 276.21 um, 1.301, channels 9.99 um | run 24 |
| clock insertion and skew | at most 595 ps, skew within 100 ps | bank alone 255 ps, skew 85 ps (sign-off); both levels estimated at 501 to 585 ps nominal, 84.5 ps, before routing | runs 23 and 25 |
| SLVT share | at most 32% of cells | bank 0.3%, top 2.2% after placement | runs 17 and 24 |
| static IR drop | 1.0% in a bank, 1.5% at the top | bank 0.70% (estimate, SRAM power as stated) | run 23 |
| flat timing at both levels | closed with extracted parasitics | not run on routed netlists | not run |

Every figure that involves an SRAM rests on its typical-only Liberty and is an estimate.

The top is far larger than the plan's 18,000 cells. Most of it is planned function: the 32
frozen-ray entries with their spill path (the front alone synthesizes to about 19,000 cells) and
the four 520-bit stage-6 registers beside the banks with the return select. The specification
(Sizes) gives the breakdown. Hold buffers are the other large share at both levels, and the run
record of the first full pass (`runs/rtm_first_full_pass.rst`) gives their causes.

## Status

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the design review table
(`doc/design_review.rst`), the two Murphi models (`make model`), the full RTL at FILL_DEPTH 6,
the self-checking testbench (eleven runs, all passing, 100% line and branch coverage at both
levels, in CI), the bank, front and spine unit tests, constraints for both levels in the `func`
and `shift` modes, scan stitching with its checks, the bank's clock tree, routing, GDS, views and
full sign-off run, and the top's clock trunk.

Open: the misses in `signoff/pending`; the top's routing, GDS and sign-off run; flat timing,
the top's scan shift simulation and the rebudget of the bank's port budgets, all of which need
the routed top. RTL freeze has not been declared, because the top's pipe request path misses by
43.5 ps after its clock tree and its fix may change the RTL's stage 1.

The flow now keeps the scan flops behind one clock gate together in a chain and balances the
bank's gated trees, which cut the bank's hold buffers after its tree from 6,583 to 1,787 (run 27);
that flow has been run only through the bank's clock tree, so the routed figures above are those
of the flow before it (run 23).

Own checks, outside the sign-off command:

| check | command | result |
|---|---|---|
| floorplan and chains: utilization, keep-outs, pin sides and layers, macro orientation, Vt mix, aspect, channels, every scan chain traced | `make bank-check top-check` | clean at both levels after placement; seen to fail on two bad settings files |
| four-state reset simulation (Icarus) | `make reset-xsim` | no control output unknown after reset (RTL and netlists); seen to fail on a stuck-unknown case |
| scan shift through every chain | `make scan-sim-bank scan-sim-top` | bank: 4 chains pass on its placed, tree and routed netlists (run 23); top: 21 chains pass on its placed netlist, not yet on a routed one |
| flat timing across both levels | `make flat` | written and seen to fail on a late bank clock; not yet run on routed netlists |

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
| `make bank-gds`, `make top-gds` | the flow of each level to its GDS: synthesis, floorplan, scan, power grid, placement with chain stitching, clock tree, global and detailed routing, fill and extraction (`make bank-eco` runs the ECO stage on the routed bank, which is not yet part of the chain) |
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
