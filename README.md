# Paaliaq-RTM

Paaliaq-RTM is the BVH node-fetch port of a GPU ray unit. Two traversal pipes send node fetches
(a 43-bit virtual line address and a 7-bit ray ID); the block translates the address, looks the
line up in one of four 16 KB node-cache banks and returns the 64-byte node as two 256-bit beats.
Bank misses merge onto one L1 port. A translation fault freezes the ray, parks its traversal stack
in a spill SRAM and replays the fetch once the fault buffer resolves it. It is built in ASAP7 for
943 ps at SS (0.63 V, 100 C) as a top level `rtm` with four placed copies of one hardened bank
partition `rtm_bank`, 21 SRAM macros in all.

![Floorplan of run 55: the four bank copies with their orientation and SRAMs, the spine with the spill SRAM, and the clock trunk from clk to the four bank clock pins](runs/rtm_floorplan_run55.png)

Release 1.1 is commit ee8d3d9, whose clean-checkout `make signoff` is run 58 (Implementation runs,
Twelfth pass). Its first candidate, 9a91263 (run 55), is superseded. The design is not signed off.
Both levels end the sign-off command in SIGNOFF PASS, and flat timing across both levels meets
setup, hold and the 595 ps insertion target at every corner and every bank port budget in all four
copies. Two of the project's own checks fail and are listed in `signoff/pending`: flat skew at SS
(105.0 ps against 100; 78.3 ps at TT and 67.9 ps at FF pass) and the bank's routed utilization
(55.4% against the floorplan check's 54%). Release 1.1 balances the clock of both levels on
extracted arrivals after routing: the bank's leaves, and at the top the four bank clock pins and
then the top's own leaves into the banks' sinks. On run 55's routed top that stage gave 87.9 ps of
flat skew at SS (trial 56e); on run 58's it was held back by setup paths between the two core
trees. Its flow repeats in every netlist, GDS and SPEF: two clean builds of ee8d3d9 (runs 58 and
58b) wrote the same files at every stage of both levels, but for 1,214 bytes of the top's databases
from global route on, whose content was not found (below). Release 1.0 (f1f3b97, run 53) stays
buildable from its commit. The commits after ee8d3d9 change documents and records only.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock, bank | 943 ps at SS | routed, extracted: setup +13.0 ps at SS, hold +2.1 ps at FF, functional and shift modes at SS, TT and FF; no electrical miss; SIGNOFF PASS | run 58 (clean checkout, ee8d3d9), sign-off |
| clock, top | 943 ps at SS | routed, extracted: setup +11.8 ps at SS, hold +0.6 ps at FF, both modes at SS, TT and FF; routing, DRC (on the deck's sample of windows), clock slew (38.0 ps at TT) and electrical clean; SIGNOFF PASS | run 58 (ee8d3d9), sign-off |
| hit latency, all four banks | equal, at most 8 cycles | 8 cycles from every bank (max 8, min 8) | testbench `test=hits`, sign-off bench check of run 58 (ee8d3d9) |
| hit throughput | at least 0.8 node per cycle | 1.000 node per cycle | testbench `test=workload`, sign-off bench check of run 58 (ee8d3d9) |
| mutants | 26 of 30 and 14 of 20 caught | top 29 of 30 and 20 of 20 (survivor 10, see below); bank 29 of 30 and 20 of 20 (survivor 29, see below) | sign-off mutant check of run 58 (ee8d3d9) |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage check of run 58 (ee8d3d9) |
| bank cells | about 20,000 placed | 21,927 routed at FILL_DEPTH 6 (15,002 synthesized), 3,326.3 um2 of cells, 2,734 of them hold buffers | run 58 (ee8d3d9), sign-off |
| top cells | about 18,000 | 68,865 routed, taps and filler aside (40,235 synthesized), 15,397 of them hold buffers; the specification (Sizes) gives run 53's hold buffers by cause | run 58 (ee8d3d9) |
| bank outline | 52% utilization | 129.708 x 133.11 um (17,265 um2, limit 17,700), 51.7% of the outline and 52.5% of the core placed, 55.4% of the core routed | run 58 (ee8d3d9) |
| top outline | 1.3 wide for 1 tall | 359.424 x 276.21 um, 1.301, channels 9.93 um (north banks on the die's M4 and M6 grids); no shape beyond the outline in the hand-off GDS and LEF | run 58 (ee8d3d9), floorplan check; run 54 hand-off |
| clock insertion and skew | at most 595 ps, skew within 100 ps | flat, both levels: insertion 573.5 ps at SS (the top's `side_ret_ray[6]`), skew 105.0 ps SS, 78.3 TT, 67.9 FF; bank alone 251.6 ps nominal at the latest, skew 29.6 ps, port skew 13.9 ps (sign-off) | run 58 (ee8d3d9) |
| SLVT share | at most 32% of cells | bank 0.8% (170 of 21,927), top 6.3% (4,362 of 68,865), routed, taps and filler aside | run 58 (ee8d3d9) |
| static IR drop | 1.0% in a bank, 1.5% at the top | bank 0.87%; top 1.15% (estimates, SRAM power as stated, fed at the chip's M8 crossings; the bank abstract's supply pins in segments) | run 58 (ee8d3d9), sign-off |
| flat timing at both levels | closed with extracted parasitics | setup +11.8 ps SS, +163.9 TT, +219.5 FF; hold +17.0 ps SS, +7.9 TT, +0.6 FF; insertion and skew as above; every bank port within its budget in all four copies (`miss_valid` 513.6 of 565.8 ps, the nearest) | run 58 (ee8d3d9) |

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
handoff`, runs 50, 52, 53, 54, 55 and 58), every bank port within its budget in flat timing, and the top's clock trunk and
power grid.

RTL freeze is declared at commit 101d9d8 (the lane's registered translation compares). At
freeze the bank holds 3,211 um2 of cells and 5,979 um2 of SRAM macros (run 34). Later RTL
changes need a reason from a report, a review or a failing test.

Open: the two misses in `signoff/pending`, each with its attempts and best figure. Flat skew at
SS is set by the top's own registers against the banks' sinks: the bank pins come out of routing
about 19 ps earlier than the tree stage's estimate and the top's leaves about 12 ps earlier, so
the top's latest leaves end about 32 ps above the banks' latest sinks. The routed balance brings
them in where no path forbids it. On run 58's top the guard took back the south core tree's
swaps to keep the setup of `u_front.resolve_slot` into the lanes' `staged_lookup`, launched from
the north core tree, and the skew stayed at 105.0 ps; on run 55's top the same stage reached
87.9 ps (trial 56e). Below the point where two sinks' clock paths divide, the early arrival lies
14.6% under the late one at SS, so every 100 ps below the divide costs about 15 ps of skew
(Specification, Clocks). The bank's utilization excess is its hold buffers (2,734 in run 58),
gate clones and leaf delay cells; about a third of run 53's hold buffers were needed at sign-off.

Repeatability: two clean builds of the release commit ee8d3d9, runs 58 and 58b, started together at
the same thread counts, agree on 27 of the 32 checksums of `make stage-sums`: every stage of the
bank, the top's stages from synthesis to the tree stage, and the top's final netlist, GDS and SPEF.
The top's five databases from global route on differ in 1,214 bytes each, carried from global
route. The DEF written from the global-route and the routed database of both builds is identical,
as are every net's guides, every instance's place and orientation, and the global router's capacity
and usage in every cell of its grid, so the differing field was not found. The placement's
mirroring step, whose flips differed between two builds in runs 54 and 54b, is gone.

The routed balance's guard times SS and FF in one session with the functional constraints
(design review R37 and R40: the top's input holds at FF read about 7.5 ps better there than in
sign-off, whose reference register differs), and the banks' window counts the pin driver twice
(R43). Run 58 passes every sign-off slack, with flat hold at FF of +0.6 ps on a scan link in
bank 1's spine registers.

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
| floorplan and chains: utilization, keep-outs, pin sides and layers, macro orientation, Vt mix, aspect, channels, every scan chain traced | `make bank-check top-check` | clean at both levels after placement; seen to fail on two bad settings files; on run 58's final databases the top is clean and the bank's routed utilization (55.4%) is over the 54% bound (listed) |
| top power grid: every M7 strap over a bank lands on each of the bank's M6 supply straps | part of `make top-pdn` (`flow/pdn_top.tcl`) | 300 via arrays a net on each bank in runs 47 and 48; seen to stop the stage on a grid with one via removed |
| four-state reset simulation (Icarus) | `make reset-xsim` | no control output unknown after reset (RTL and netlists); seen to fail on a stuck-unknown case |
| scan shift through every chain | `make scan-sim-bank scan-sim-top` | run 58's routed netlists: the bank's 4 chains pass and the top's 21 chains pass (25 min) |
| flat timing across both levels | `make flat` | written and seen to fail on a late bank clock; also writes the spine time used at each bank port against the bank's budgets (`port_budgets.txt`); on run 58: setup, hold and insertion met at SS, TT and FF, every port within budget, skew met at TT (78.3 ps) and FF (67.9 ps); fails skew at SS (105.0 ps) (listed) |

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
| `make bank-gds`, `make top-gds` | the flow of each level to its GDS: synthesis, floorplan, scan, power grid, placement with chain stitching, clock tree, global and detailed routing, the clock balanced on extracted arrivals (threshold-voltage swaps of clock cells; at the top against the routed bank's views), the ECO stage (threshold-voltage swaps for the last setup, slew and small hold misses), fill and extraction |
| `make bank-abstract` | the bank's LEF and its Liberty at SS, TT and FF, each corner in a session of its own |
| `make handoff` | the hand-off views in `build/handoff/` from the final databases (built from a clean checkout in runs 50, 52, 53, 54, 55 and 58): the top's GDS with the bank's layout merged in, the bank's GDS and LEF beside it, the top's LEF, Liberty of both levels at SS, TT and FF (one corner a session, no driving cell on the clock ports), the final netlists, SPEF of both levels named per corner (one extraction, the same parasitics at every corner) and the SDC of both levels in the `func` and `shift` modes, both the project's own and as the timer writes them on the final database (`*_written.sdc`, self-contained, the ones that integration reads) |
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
