Ninth pass: the bank's clock gates as leaf drivers, and the bank ports held to their budgets
==========================================================================================

Run 50 left flat skew (129.9 ps at SS), two bank port budgets and the bank's utilization open,
and its top missed setup and slew by a hair before the wider margin at global route. This pass
made a clean-checkout ``make signoff`` of the commit that carried that margin (run 51), traced
the bank's clock spread and the two port misses to their causes, and made a second clean
``make signoff`` with the fixes (run 52). Nominal clock arrivals are at SS without derates;
insertion and skew as specified carry the constraints' 5% derates and the common-path credit.

Causes
------

*Bank clock.* Every gate clone drove its patch through a tree of its own below it (a root
buffer and up to four leaf buffers), and the tree builder balanced the number of levels between
gated and ungated sinks. On the bank trial with patches cut at the SRAM columns (run 50c), the
latest leaves came through four of the builder's level-balancing delay buffers that the
earliest leaves did not pass, on a branch that fed both gated and ungated loads. The leaf balance then delayed
every other leaf to them (1,213 delay cells) and the tree came out 45 ps later. Cutting the
patches at the SRAM columns had already shown that the routed tree then follows its estimate
(run 50c: +3.6 ps a sink, against +16.8 in run 50).

*Bank 0's fill registers.* ``bank_fill_entry[2]`` was the latest sink of the die (581.6 ps at SS
in run 50) and used 425.9 ps of its 377.2 ps budget into ``u_bank0``. The placer put bank 0's
fill registers beside bank 1 (x = 213 um, bank 0's edge at 129.7 um), next to bank 1's copies,
which share their data input. They exchange data with bank 0 alone and lie within its rows, so
the top's clock script hung them on bank 0's tap, 80 um away, through a gate clone whose own
output came 72 ps after its input. Their output then crossed the spine on one INVx2 (251 ps of
slew at the pin).

*Budgets at the top.* The top sees each bank through its timing view, which carries the bank's
real timing. ``miss_valid`` of ``u_bank1`` had 149 ps of slack at the top and used 596 of its
565.8 ps in flat timing: the L1 miss queue's load enable behind it runs through a BUFx3 with 40
loads (110 ps) and a BUFx2 with 22 loads behind that (134 ps), which the top's repair had no
reason to strengthen. On run 50's top database, with the budgets applied as maximum delays, the
two ports read -31.3 ps (``miss_valid``) and -26.3 ps (``fill_entry[2]``) in the top's own timing.

Changes
-------

- Bank clock (``flow/cts.tcl``, ``flow/clock_gates.tcl``, ``flow/rtm_bank.tcl``,
  ``flow/clock_clear.tcl``): a gate is cloned for every 16 registers within 20 um and never
  across an SRAM column, each clone an ICGx5 that drives its patch itself, as at the top; the
  tree builder works on the clock net alone, with the clones among its sinks and no dummy loads;
  its upper buffers move where their wires run clear of the SRAMs. 422 clones, 711 leaf delay
  cells.
- Top clock (``flow/clock_top.tcl``): a register that exchanges data with one bank goes on that
  bank's tap only within the bank's half of the spine, else on the core tree of its half.
- Top repair (``flow/bank_budgets.tcl``, used by ``flow/cts.tcl`` and ``flow/grt.tcl``): before
  each setup repair, every bank port that comes within 25 ps of its budget gets a maximum delay
  that holds it to the budget, removed after the repair. The sign-off constraints are unchanged.

Results
-------

Run 51 is a clean-checkout ``make -k -j2 signoff`` of 34050d5, the commit that carried run 50b's
margin. Run 52 is the same of b231ed2, which adds the changes above; its pending list lost the
top's two stale rows (474b8cd) before the top's sign-off started, and no build input changed.

=========================================  ======================  ======================
bank                                       run 51                  run 52
=========================================  ======================  ======================
verdict                                    SIGNOFF FAIL            SIGNOFF PASS
setup, worst (SS)                          +18.4 ps                +10.7 ps
hold, worst (FF)                           +4.5 ps                 +0.3 ps
data slew at SS (limit 320 ps)             24 pins, 334.2 ps       none over
clock, routed, nominal with the top's      215.7 to 289.3 ps       205.3 to 258.3 ps
driver
clock skew, port skew (sign-off)           68.7 ps, 26.5 ps        51.3 ps, 14.3 ps
IR drop (share 1.0%)                       0.70%                   0.97%
cells placed, cell area                    21,289, 3,365.1 um2     21,558, 3,342.4 um2
gate clones, leaf delay cells              126, 472                422, 711
hold buffers                               2,134                   2,733
utilization, routed (check: 50 to 54%)     55.6%                   55.5%
=========================================  ======================  ======================

Run 51's bank failed on one net: ``net4219``, a placement buffer (BUFx6f, swapped to SLVT by the
ECO stage) with 68 loads over 34 um, 334.2 ps at SS. Run 50 had built the same bank from the
same placed netlist and passed, and run 52's passes. The two clock-tree stages of runs 50 and 51
differ by 0.1 ps of total negative hold slack in one repair iteration, and every later stage
differs from there, so a net this close to its limit passes in one run and fails in the next.
The top caps the fanout that its electrical repair leaves at 40 since run 46, for the same kind
of net; the bank does not.

Run 52's routed bank tree spans 53 ps (p1 to p99: 208.2 to 248.0 ps) for run 51's 73.6, and its
mean fell by 20 ps. Sink by sink it moved +2.6 ps on average from the tree stage (gated +4.3 ps,
at most +23.4; ungated -4.5 ps). The latest sinks are now the patches of fill registers in the
pin channel between ``u_data0`` and ``u_data1`` (x = 55 to 63 um), which routed 23 ps later
than estimated. Hold buffers rose by 600, on the fill line registers' scan paths (724 from
471) and ahead of ``ret_data`` (364 from 178), probably because neighbouring flops of a chain now
sit more often on different leaves (422 patches for 126); that was not traced further.

=========================================  ======================  ======================
top and flat timing                        run 51                  run 52
=========================================  ======================  ======================
top verdict                                SIGNOFF FAIL            SIGNOFF PASS
setup, worst (SS, sign-off)                +8.8 ps                 +1.0 ps
hold, worst (FF, sign-off)                 +0.8 ps                 +3.9 ps
drc                                        2 markers, M6.W.3       clean
flat setup at SS                           +8.8 ps                 +1.0 ps
flat hold at SS, TT, FF                    +12.5, +11.5, +0.8 ps   +16.5, +10.8, +0.2 ps
insertion at SS (limit 595 ps)             578.2 ps                598.8 ps
skew at SS, TT, FF (limit 100 ps)          138.5, 110.1, 96.1 ps   130.3, 95.8, 78.0 ps
late spread at SS, no credit               97.5 ps                 84.8 ps
``miss_valid`` (budget 565.8 ps)           595.4 ps                516.6 ps
``fill_entry`` (budget 377.2 ps)           265.1 ps                223.3 ps
=========================================  ======================  ======================

Run 51's two drc markers lie at the north leg's end (x = 179.76 and 180.09 um, y = 209.2 um):
a 0.33 um stub of the trunk's M6 at twice the width, whose two bare ends are 64 nm edges, which
the deck reads as an even multiple of M6's 32 nm width (M6.W.3). Runs 50 and 52 passed the deck,
which ran on a sample of the top's windows (202 of 1,008 in run 52). Five times the width
(160 nm) is an odd multiple and the first wider entry of the layers' width table.

With the budgets held in the top's repair, every bank port meets its budget in all four copies
at SS in run 52 (the nearest: ``miss_valid`` with 49.2 ps to spare). Skew now passes at TT and
FF and misses at SS. Two groups of the top's own sinks set it:

- The latest, 598.8 ps at SS, are three spine registers of bank 1 (``bank_req_tag[35]``,
  ``bank_req_tag[40]``, ``bank_req_valid[1]``) on a leaf that the split step made from a wide leaf
  of bank 1's tap tree. It was already 17 ps later than the tap's other leaves at the tree stage
  (568.1 ps nominal), and the leaf balance only delays early leaves, so it stayed.
- The earliest, 489.5 ps nominal, are bank 3's fill registers. Their gate clones hang from a tap
  tree whose upper nets run 65 and 87 um across the spine, and they routed 40 ps earlier than
  the placement estimate, which takes every clock wire at M5's resistance. The layers that those
  nets were routed on were not read.

Without these two groups the top's sinks lie within the banks' spread. The bank's own spread
(517.7 to 578.6 ps at SS across the four copies) is the rest.

::

  SIGNOFF PASS rtm_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rtm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Run 52 is the first clean-checkout ``make signoff`` in which both levels end in SIGNOFF PASS. Its
top meets setup by 1.0 ps at SS and hold by 3.9 ps at FF, with an IR drop of 1.06% (share
1.5%), clock slew 39.0 ps at TT and 67,729 cells placed (SLVT 7.6%). The own checks of run 52:

==========================================  =========================================================
check                                       result
==========================================  =========================================================
floorplan, bank (final database)            FAIL: utilization 55.5% against 54% (listed)
floorplan, top (final database)             clean; SLVT 7.6%, aspect 1.301, channels 9.93 um
reset simulation (RTL)                      PASS
scan shift, bank                            PASS, 4 chains
scan shift, top                             PASS, 21 chains, 2,011 s
flat timing SS                              FAIL: skew 130.3 ps, insertion 598.8 ps; setup +1.0 ps, hold +16.5 ps
flat timing TT                              PASS: skew 95.8 ps, setup +148.8 ps, hold +10.8 ps
flat timing FF                              PASS: skew 78.0 ps, hold +0.2 ps
port budgets (SS, flat)                     every port in all four copies; ``miss_valid`` 516.6 of 565.8 ps
hand-off views (``make handoff``)           every view and report written
==========================================  =========================================================

Excerpts of the hand-off reports are in ``runs/rtm_handoff_run52_excerpts.txt``, and the routed
block (GDS drawn by ``flow/layout_png.py`` on M2 to M4) in ``runs/rtm_block_run52.png``.

``signoff run --release`` on run 52's databases, from the same checkout:

::

  SIGNOFF PASS rtm_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rtm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The release bars of the sign-off command thus pass at both levels; the project's own checks
above are what keeps run 52 from being signed off.

The bank trial 52a (run 52's placement, the rest of the flow in a separate checkout) freed the
kit's HB hold buffers for hold repair, which give 1.75 times a BUFx2's delay per area at FF. The
repair then put an HB4xp67 wherever a hold cell was needed, 1,882 of them in 192.1 um2 against
run 52's 2,733 BUFx2 in 199.2 um2, and the routed utilization stayed at 55.5%. It is not kept.

What did not run or went wrong
------------------------------

- Run 52's first top routing, started by ``make signoff`` while run 51's checks and sign-off
  ran, was ended by the kernel for lack of memory (24.7 GB resident). ``make handoff``, next in
  the same script and build folder, rebuilt the top from its routing stage; the top's sign-off
  and the own checks then ran from the same checkout (``make -o signoff-bank signoff-top``, then
  ``make checks``). A top detailed route must not share the machine with anything large.
- The pending list of b231ed2 still held the top's setup and electrical rows, which run 51 had
  shown stale. 474b8cd removed them, and the checkout took it before the top's sign-off began;
  no build input differs between the two commits.
- Run 51's hand-off views were not kept, and run 51 is not a release candidate (its bank fails).
- The drc check of the top samples windows (202 of 1,008); the M6 stub of run 51 shows that a
  rule the deck applies can be broken where the sample does not look.
- Runs 50, 51 and 52 show that a stage repeats only nearly at a fixed thread count; the run table
  now says so.
- The top meets setup by 1.0 ps. Its worst path is the one that missed by 3.1 ps in run 50,
  ``u_front.resolve_slot[4]`` to ``u_front.g_lane[1].u_lane.staged_lookup[14]``, about 20 levels
  of logic that are already SLVT, at -7.9 ps on the global route's estimate. It has no margin
  left for a change of the top's clock.

Misses and attempts
-------------------

======================================  ============================================================
miss                                    attempts and best figure
======================================  ============================================================
flat skew at SS (100 ps)                clock redesign through both levels (runs 49, 50), the
                                        top's leaves, trunk rule and dummy loads (run 50), the
                                        bank's gates as leaf drivers with the far-half rule (run
                                        52). Best: 129.9 ps (run 50), 130.3 ps in run 52, where
                                        TT and FF now pass. The rest is the top's two leaf groups
                                        named above and the bank's channel patches.
flat insertion at SS (595 ps)           met in runs 50 (581.6 ps) and 51 (578.2 ps); run 52 misses
                                        by 3.8 ps on three sinks of one split leaf. Not yet worked
                                        on in this form.
bank utilization (54%)                  clock rebuilt without the trees below the gates (run 52:
                                        55.5%, cell area down 22.7 um2, hold buffers up 600); HB
                                        hold cells (run 52a: 55.5%). Best: 55.5%. The hold cells
                                        are the excess: 885 on the fill data inputs, 724 on the
                                        line registers' scan paths.
======================================  ============================================================

Next: lift the late split leaf and the early fill patches of bank 3 at the top's tree stage (a
leaf later than its tap's target takes its driver from higher in the tree; the upper nets of the
tap trees estimated with the resistance of the layers that they route on), cap the bank's repair
fanout at 40 and widen the trunk rule to five times on M6 and M7 (both after this run, in the
flow, untested by a clean run), and order the bank's scan chains so that neighbours share a leaf.
