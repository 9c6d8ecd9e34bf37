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
| clock | 943 ps at SS | bank +19.4 ps WNS, top -101.1 ps WNS after placement (ideal clocks, estimated wires) | runs 4 and 6 in `runs/README.rst` |
| hit latency, all four banks | equal, at most 8 cycles | 8 cycles from every bank (max 8, min 8) | testbench `test=hits`, sign-off bench check |
| hit throughput | at least 0.8 node per cycle | 1.000 node per cycle | testbench `test=workload` |
| bank cells | about 20,000 placed | 16,466 placed at FILL_DEPTH 6 (15,007 synthesized) | run 4 |
| top cells | about 18,000 | about 47,800 placed (35,445 synthesized) | run 6 |
| bank outline | 52% utilization | 129.708 x 133.11 um, 52.5% | run 4 |
| top outline | 1.3 wide for 1 tall | 359.424 x 276.21 um, 1.301 | run 6 |
| clock insertion and skew | at most 595 ps, skew within 100 ps | no clock tree yet | not run |
| SLVT share | at most 32% of cells | 4.1% at the top after placement | run 6 |
| static IR drop | 2.5% per rail | not run | not run |
| flat timing at both levels | closed with extracted parasitics | not run | not run |

Figures from placement use ideal clocks, and every figure that involves an SRAM rests on its
typical-only Liberty and is an estimate.

## Status

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the design review table
(`doc/design_review.rst`), the two Murphi models (`make model`), the full RTL at FILL_DEPTH 6,
the self-checking testbench (eleven runs, all passing), the bank, front and spine unit tests,
constraints for both levels in the `func` and `shift` modes, and the flow through placement.

Open: the top's placed timing (-101 ps against the -47 ps aim), scan stitching, clock trees,
routing, abstract views from a routed bank, flat timing, IR drop, DRC and LVS, and the sign-off
run. `signoff/pending` lists each miss of the sign-off command with its figure.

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
