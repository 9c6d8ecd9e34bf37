# Paaliaq-RTM

Paaliaq-RTM is the BVH node-fetch port of a GPU ray unit. Two traversal pipes send node fetches
(a 43-bit virtual line address and a 7-bit ray ID); the block translates the address, looks the
line up in one of four 16 KB node-cache banks and returns the 64-byte node as two 256-bit beats.
Bank misses merge onto one L1 port. A translation fault freezes the ray, parks its traversal stack
in a spill SRAM and replays the fetch once the fault buffer resolves it. It is built in ASAP7 for
943 ps at SS (0.63 V, 100 C) as a top level `rtm` with four placed copies of one hardened bank
partition `rtm_bank`, 21 SRAM macros in all.

![Top level after placement](runs/rtm_place.png)

The design is not signed off. It has been taken through placement at both levels; clock tree,
routing, GDS and the full sign-off run have not been made yet.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 943 ps at SS | after placement, ideal clocks and estimated wires: bank +14.5 ps WNS, top +12.9 ps, TNS 0 at both | runs 15 and 16 in `runs/README.rst` |
| hit latency, all four banks | equal, at most 8 cycles | 8 cycles from every bank (max 8, min 8) | testbench `test=hits`, sign-off bench check |
| hit throughput | at least 0.8 node per cycle | 1.000 node per cycle | testbench `test=workload` |
| mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 16 of 20 | sign-off mutant check at the top |
| bank cells | about 20,000 placed | 17,302 placed at FILL_DEPTH 6 (15,007 synthesized), before the clock tree and hold repair | run 15 |
| top cells | about 18,000 | 45,671 placed (35,445 synthesized); see the size note below | run 16 |
| bank outline | 52% utilization | 129.708 x 133.11 um, 52.9% after placement | run 15 |
| top outline | 1.3 wide for 1 tall | 359.424 x 276.21 um, 1.301, channels 9.99 um | run 16 |
| clock insertion and skew | at most 595 ps, skew within 100 ps | no clock tree yet | not run |
| SLVT share | at most 32% of cells | bank 0.04%, top 1.9% after placement | runs 15 and 16 |
| static IR drop | 2.5% per rail | not run | not run |
| flat timing at both levels | closed with extracted parasitics | not run | not run |

Figures from placement use ideal clocks, and every figure that involves an SRAM rests on its
typical-only Liberty and is an estimate. Bank-port timing at the top rests on views of the
placed bank before its clock tree, so it is an estimate too.

The top is far larger than the plan's 18,000 cells. Most of it is planned function: the 32
frozen-ray entries with their spill path (the front alone synthesizes to about 19,000 cells) and
the four 520-bit stage-6 registers beside the banks with the return select. The specification
(Sizes) gives the breakdown.

## Status

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the design review table
(`doc/design_review.rst`), the two Murphi models (`make model`), the full RTL at FILL_DEPTH 6,
the self-checking testbench (eleven runs, all passing), the bank, front and spine unit tests,
constraints for both levels in the `func` and `shift` modes, and the flow through placement.

Open: scan stitching, clock trees, routing, abstract views from a routed bank, flat timing, IR
drop, DRC and LVS, coverage, and the full sign-off run at both levels. Until that run is made its
misses are not known, so no pending list is kept yet; every check that `make test` runs passes.
RTL freeze has not been declared.

## Tools

The project needs the machine's `signoff` command, which is its sign-off; only `SIGNOFF PASS`
counts as signed off. It also needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
KLayout, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`) and, for
`make model`, Debian's `rumur`.

## Use

| command | what it does |
|---|---|
| `make test` | the checks of every landing (the CI test command): the sign-off command's lock, design, bench and mutant checks, the bank through placement, the early constraint checks of both levels and the floorplan check |
| `make bench` | the top-level testbench, every run of `tb/runs.txt` |
| `make bank-test` | the bank unit test at FILL_DEPTH 2 to 6 |
| `make model` | the Murphi models of the freeze protocol and the bank pipeline (outside CI) |
| `make bank-place`, `make top-place` | the flow to a placed database of each level |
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
