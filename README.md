# Paaliaq-RTM

Paaliaq-RTM is the BVH node-fetch port of a GPU ray unit. Two traversal pipes send node fetches
(a 43-bit virtual line address and a 7-bit ray ID); the block translates the address, looks the
line up in one of four 16 KB node-cache banks and returns the 64-byte node as two 256-bit beats.
Bank misses merge onto one L1 port. A translation fault freezes the ray, parks its traversal stack
in a spill SRAM and replays the fetch once the fault buffer resolves it. It is built in ASAP7 for
943 ps at SS (0.63 V, 100 C) as a top level `rtm` with four placed copies of one hardened bank
partition `rtm_bank`, 21 SRAM macros in all.

![Routed block, run 50: four banks with their data SRAMs, the spine between them and the spill SRAM in its south third, M2 to M4 drawn](runs/rtm_block_run50.png)

The design is not signed off, though each level now ends its own sign-off in SIGNOFF PASS. The
bank does so in run 50, the first `make signoff` from a clean checkout (commit fa392aa, eighth
pass, see `runs/rtm_eighth_pass.rst`). The top does so in run 50b, with the current scripts,
rebuilt from its clock-tree stage on run 49's placement and bank. In run 50 itself, at fa392aa
and so before the wider margin of the top's last electrical repair, the top missed setup by
3.1 ps on one path and slew by 0.1 ps on one pin. What stands between the design and sign-off
is a clean run of the current commit, flat timing across both levels and one floorplan check,
all listed in `signoff/pending`. Flat timing meets hold at every corner and the 595 ps
insertion target (581.6 ps at SS in run 50), and misses skew (129.9 ps at SS and 101.6 at TT against 100), setup
by 3.1 ps at SS on one top path (run 50; run 50b meets it with +11.5 ps) and the budgets of two
bank ports. The bank's routed tree spans 66 ps, mostly because gated fill-buffer patches that
straddle a data SRAM route up to 40 ps later than estimated. The bank's routed utilization is
55.6% against the check's 54%.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock, bank | 943 ps at SS | routed, extracted: setup +12.7 ps at SS, hold +4.5 ps at FF, functional and shift modes at SS, TT and FF; no electrical miss; SIGNOFF PASS | run 50 (clean checkout, fa392aa), sign-off |
| clock, top | 943 ps at SS | routed, extracted: setup +11.5 ps at SS, hold +0.8 ps at FF, both modes at SS, TT and FF; routing, DRC, clock slew (46.3 ps at TT) and electrical clean; SIGNOFF PASS | run 50b (scripts of this commit on run 49's placement and bank), sign-off |
| hit latency, all four banks | equal, at most 8 cycles | 8 cycles from every bank (max 8, min 8) | testbench `test=hits`, sign-off bench check |
| hit throughput | at least 0.8 node per cycle | 1.000 node per cycle | testbench `test=workload` |
| mutants | 26 of 30 and 14 of 20 caught | top 29 of 30 and 20 of 20 (survivor 10, see below); bank 29 of 30 and 20 of 20 (survivor 29, see below) | sign-off mutant check |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage check |
| bank cells | about 20,000 placed | 21,310 routed at FILL_DEPTH 6 (15,002 synthesized), 3,368.8 um2 of cells | run 50 (fa392aa), sign-off |
| top cells | about 18,000 | 67,642 routed, taps and filler aside (40,235 synthesized); the specification (Sizes) gives run 48's by cause | run 50 (fa392aa) |
| bank outline | 52% utilization | 129.708 x 133.11 um (17,265 um2, limit 17,700), 52.0% of the outline and 52.9% of the core placed, 55.6% of the core routed | run 50 (fa392aa) |
| top outline | 1.3 wide for 1 tall | 359.424 x 276.21 um, 1.301, channels 9.93 um (north banks on the die's M4 and M6 grids) | run 46 |
| clock insertion and skew | at most 595 ps, skew within 100 ps | flat, both levels: insertion 581.6 ps at SS (a fill-buffer register of `u_bank2`), skew 129.9 ps SS, 101.6 TT, 85.0 FF; bank alone 302.8 ps, skew 61.8 ps, port skew 25.0 ps (sign-off) | run 50 (fa392aa) |
| SLVT share | at most 32% of cells | bank 1.1% (237 of 21,310), top 6.1% (4,095 of 67,642), routed, taps and filler aside | run 50 (fa392aa) |
| static IR drop | 1.0% in a bank, 1.5% at the top | bank 0.70% VDD; top 1.28% (estimates, SRAM power as stated, fed at the chip's M8 crossings; the bank abstract's supply pins in segments) | bank run 50, top run 50b, sign-off |
| flat timing at both levels | closed with extracted parasitics | run 50: setup -3.1 ps SS (one top path), +155.7 TT, +214.1 FF; hold +18.9 ps SS, +8.6 TT, +1.0 FF; insertion and skew as above; `fill_entry[2]` uses 425.9 of its 377.2 ps and `miss_valid` 596.0 of 565.8 ps. Run 50b: setup +11.5 ps SS, hold +0.8 ps FF, insertion 593.8 ps, skew 136.4 ps SS | runs 50 (fa392aa) and 50b |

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
and `shift` modes, scan stitching with its checks, the bank from RTL to GDS and views (SIGNOFF
PASS in runs 45, 49 and 50), the top to GDS (SIGNOFF PASS in run 50b), the hand-off views from
a clean checkout (`make handoff`, run 50), and the top's clock trunk and power grid.

RTL freeze is declared at commit 101d9d8 (the lane's registered translation compares). At
freeze the bank holds 3,211 um2 of cells and 5,979 um2 of SRAM macros (run 34). Later RTL
changes need a reason from a report, a review or a failing test.

Open: the misses in `signoff/pending`. The eighth pass (`runs/rtm_eighth_pass.rst`) fixed the
top's sign-off misses at their causes: the trunk's rule now doubles the width only on M6 and M7,
the tree builder adds no dummy loads (one beside a leaf's driver had held it up to 64 um from
its registers), the spill SRAM has a leaf of its own, the ECO stage swaps flops and latches
that drive a slew miss, and the top's last electrical repair keeps a wider margin. Run 50 is
the first `make signoff` from a clean checkout. Its top was rebuilt from routing by `make
handoff` after its first routing run was ended out of memory, beside run 50a's. The bank's
routed clock spread, traced sink by sink, comes from gated fill-buffer patches that straddle a
data SRAM column and from the clock pin's and root's nets crossing the first data SRAM; that
is the next change, with flat setup and the two port budgets. Release 1.0 is not made: the
listed misses have not yet had three attempts each.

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
| floorplan and chains: utilization, keep-outs, pin sides and layers, macro orientation, Vt mix, aspect, channels, every scan chain traced | `make bank-check top-check` | clean at both levels after placement; seen to fail on two bad settings files; on run 50's final databases the top is clean and the bank's routed utilization (55.6%) is over the 54% bound (listed) |
| top power grid: every M7 strap over a bank lands on each of the bank's M6 supply straps | part of `make top-pdn` (`flow/pdn_top.tcl`) | 300 via arrays a net on each bank in runs 47 and 48; seen to stop the stage on a grid with one via removed |
| four-state reset simulation (Icarus) | `make reset-xsim` | no control output unknown after reset (RTL and netlists); seen to fail on a stuck-unknown case |
| scan shift through every chain | `make scan-sim-bank scan-sim-top` | run 50's routed netlists: the bank's 4 chains pass (81 s) and the top's 21 chains pass (26 min) |
| flat timing across both levels | `make flat` | written and seen to fail on a late bank clock; also writes the spine time used at each bank port against the bank's budgets (`port_budgets.txt`); on run 50: hold met at SS, TT and FF and insertion at SS (581.6 ps); fails skew (129.9 ps SS, 101.6 TT; FF passes), setup at SS (-3.1 ps), and two ports over budget (listed) |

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
| `make handoff` | the hand-off views in `build/handoff/` from the final databases (built from a clean checkout in run 50): the top's GDS with the bank's layout merged in, the bank's GDS and LEF beside it, the top's LEF, Liberty of both levels at SS, TT and FF (one corner a session, no driving cell on the clock ports), the final netlists, SPEF of both levels named per corner (one extraction, the same parasitics at every corner) and the SDC of both levels in the `func` and `shift` modes |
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
