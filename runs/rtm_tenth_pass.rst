Tenth pass: late clock leaves at the top, and the scan enable tree
==================================================================

Run 52 left three misses of the project's own checks: flat insertion at SS (598.8 ps against
595), flat skew at SS (130.3 ps against 100) and the bank's routed utilization (55.5% against
the floorplan check's 54%). This pass traced the insertion miss and the largest avoidable share of
the bank's cells to their causes, tried the fixes at the tree and global-route stages on run 52's
databases (trials 53a to 53f), and made a clean-checkout ``make signoff`` of the commit that
carries them (run 53, f1f3b97). Nominal clock arrivals are at SS without derates; insertion and
skew as specified carry the constraints' 5% derates and the common-path credit.

Causes
------

*The latest sinks.* Run 52's three latest sinks (``bank_req_tag[35]``, ``bank_req_tag[40]``,
``bank_req_valid[1]``) hang from a leaf of bank 1's tap that the split step had made, and their
path carries five delay cells where the sibling leaf beside it carries four::

  clkbuf_2_2__f_clk_u_bank1_spine_net_regs_split8  in 549.4 out 568.0
  clk_spine1_leaf4_delay19275 .. 19272             4 x BUFx2, 470.3 to 549.1
  clk_spine1_leaf4_delay18238                      in 440.5 out 470.3
  clkbuf_2_2__f_clk_u_bank1_spine_net_regs         in 529.5 out 550.3 (sibling, 4 cells)

The leaf balance measures every leaf, inserts all their delay cells at once, and takes each
leaf's step from its first cell, and on some leaves its second round put one cell too many. The
likely reason, not traced cell by cell, is that a first cell also lightens the shared net above
it, so that the step read low. The balance never takes a
cell back, and its residuals after run 52's three rounds spread from -8.9 to +32.2 ps around the
targets, the late ones being leaves one cell over.

*Leaves late with no cell to give back.* With the surplus cells taken back (trial 53a), the
latest top sinks became the gate clones of bank 1's held returns, 22 ps after that tap's mean.
They hang straight from the tap tree's leaf buffers and carry no delay cell: the tree builder
left them latest, and the balance can only delay the others.

*The scan enable tree.* The bank's placement stage put 315 buffers on ``scan_en``, 227 of them
BUFx16f, in 96.8 um2, which is 0.57 points of the bank's utilization. The electrical repair sizes
for slew with the strongest buffer it may use, and the net is held constant in both modes.

*Hold cells on the scan paths.* In run 52's bank no chain link inside a gate patch has a hold
buffer (3,014 links), while the 1,692 links between patches carry 863. The patches are cut by
location and the chains run in 5 um bands, so a chain crosses patch boundaries many times.

Changes
-------

- ``flow/clock_leaves.tcl``, used by ``flow/clock_top.tcl`` after the leaf balance: a leaf more
  than half a delay step (9 ps) over its target gives back its last delay cells, and a leaf still
  that late with none to give back hangs from its driver's input, one buffer higher, and is
  balanced again.
- ``flow/place.tcl``: the ``scan_en`` tree is built by a repair of its own that may use buffers up
  to BUFx6f. Both levels use it.

Trials
------

Each trial ran one or two stages from a database of run 52 in a scratch folder, with run 52's
bank views for the top.

=====  ========  ===================================================  =====================================
trial  level     change                                               result
=====  ========  ===================================================  =====================================
53a    top       late leaves give back delay cells                    115 cells back, residuals -13.4 to
                                                                      +27.0 ps; bank 1's spine registers
                                                                      560.9 ps at the latest (568.1)
53d    top       53a, and a leaf more than a step late is lifted      3 leaves lifted; 551.4 ps
53e    top       53a, and a leaf more than half a step late is        8 leaves lifted; 551.7 ps, bank 2's
                 lifted (kept)                                        spine registers 538.5 ps (547.9)
53f    top       placement with the small ``scan_en`` tree            78,496 um2 (78,624), same slack
53b    bank      the small ``scan_en`` tree, through global route     297 buffers in 43.3 um2; 9,388 um2
                                                                      (9,422), 55.3%
53c    bank      53b, and gate patches cut as runs along the scan     562 clones (422), 1,754 leaf delay
                 chains (not kept)                                    cells (715), 2,379 hold buffers
                                                                      (2,694); 9,498 um2, 55.9%
=====  ========  ===================================================  =====================================

Trial 53c confirms the scan-path cause and shows why it does not pay. Runs along the chains cut
the links between patches from 1,696 to 1,159 and their hold buffers from 903 to 573, but a run
of 16 neighbours along a 5 um band is longer than a patch cut by location. There were 140 more
clones, and their arrivals spread so much wider that the leaf balance added 1,039 delay cells.
The change was taken back.

Results
-------

Run 53 is a clean-checkout ``make -k -j2 signoff`` of f1f3b97, followed by ``make handoff`` and
``signoff run --release`` on both levels from the same checkout. ``make signoff`` took 2 h 7 min,
and the CI run of the same commit shared the machine with its first 13 minutes.

=========================================  ======================  ======================
bank                                       run 52                  run 53
=========================================  ======================  ======================
verdict                                    SIGNOFF PASS            SIGNOFF PASS
setup, worst (SS)                          +10.7 ps                +12.9 ps
hold, worst (FF)                           +0.3 ps                 +0.04 ps
clock, routed, nominal with the top's      205.3 to 258.3 ps       208.1 to 255.9 ps
driver
clock skew, port skew (sign-off)           51.3 ps, 14.3 ps        46.3 ps, 17.8 ps
IR drop (share 1.0%)                       0.97%                   0.94%
cells placed, cell area                    21,558, 3,342.4 um2     22,049, 3,336.9 um2
scan enable tree                           315 buffers, 96.8 um2   297 buffers, 43.3 um2
hold buffers                               2,733 (199.2 um2)       3,073 (224.0 um2)
utilization placed, routed (check 54%)     52.9%, 55.5%            52.5%, 55.4%
=========================================  ======================  ======================

The smaller scan enable tree took 0.3 points off the placed bank, and the routed bank kept only
0.1 of them. Run 53's placed bank is the same file as trial 53b's. Its tree stage came out with
the same area and the same 2,519 hold buffers, but not the same netlist: the first difference is
the set of leaves that the bank's leaf balance gave a first delay cell, a choice taken at a 9 ps
threshold on each leaf's measured arrival. The hold repair at global route then found 440 endpoints under its 10 ps
margin where the trial found 175, and the routed bank ended with 3,073 hold buffers against the
trial's 2,694. The tree stage thus does not repeat at a fixed thread count, as seen between runs
50 and 51, and the bank's hold-buffer count follows from it by some hundreds. Which difference
at the tree stage moves the hold repair was not traced.

=========================================  ======================  ======================
top and flat timing                        run 52                  run 53
=========================================  ======================  ======================
top verdict                                SIGNOFF PASS            SIGNOFF PASS
setup, worst (SS, sign-off)                +1.0 ps                 +4.1 ps
hold, worst (FF, sign-off)                 +3.9 ps                 +4.4 ps
clock slew at TT (limit 60 ps)             39.0 ps                 41.1 ps
IR drop (share 1.5%)                       1.06%                   1.05%
cells placed, SLVT                         67,729, 7.6%            68,091, 6.3%
latest top sink at the tree stage          568.1 ps                551.9 ps
flat setup at SS                           +1.0 ps                 +4.1 ps
flat hold at SS, TT, FF                    +16.5, +10.8, +0.2 ps   +23.0, +10.1, +0.0 ps
insertion at SS (limit 595 ps)             598.8 ps                583.0 ps
skew at SS, TT, FF (limit 100 ps)          130.3, 95.8, 78.0 ps    114.8, 92.3, 79.9 ps
late spread at SS, no credit               84.8 ps                 69.4 ps
``miss_valid`` (budget 565.8 ps)           516.6 ps                554.2 ps
=========================================  ======================  ======================

The insertion target is met. The latest sinks at SS are now bank 1's return registers in the spine
(``u_return.g_bank[1].data[395]``, 583.0 ps), and the banks' latest registers are 570.1 to
577.7 ps. Flat hold at FF has no endpoint below zero; its worst, 0.0 ps, is inside ``u_bank1``,
whose own sign-off reads +0.04 ps.

Skew at SS fell by 15.5 ps and still misses. Its pair is bank 1's return registers (583.0 ps late)
and bank 3's fill registers in the spine (440.2 ps early), with 28.0 ps of credit at
``clk_trunk_3``. The banks alone reach from 447.3 ps early (``u_bank3``) to 577.7 ps late
(``u_bank1``), which is about 102 ps after the same credit. The bank's own routed spread (47.8 ps
nominal) and the derates on the delay below the credit point are thus enough to miss 100 ps at
SS, whatever the top's own sinks do; at TT and FF the same spread passes. ``miss_valid`` keeps
11.6 ps of its budget, against 49.2 ps in run 52, after a different repair of the top.

Run 53 is also the first clean run of the two flow changes made after run 52. With the bank's
repair fanout capped at 40, the bank's worst data slew is 312.8 ps at SS (limit 320 ps), and with
the trunk drawn at five times the width on M6 and M7, the top's routing and drc checks pass.

The own checks of run 53:

==========================================  =========================================================
check                                       result
==========================================  =========================================================
floorplan, bank (final database)            FAIL: utilization 55.4% against 54% (listed); SLVT 0.6%
floorplan, top (final database)             clean; SLVT 6.3%, aspect 1.301, channels 9.93 um
reset simulation (RTL)                      PASS
scan shift, bank                            PASS, 4 chains
scan shift, top                             PASS, 21 chains, 29 min
flat timing SS                              FAIL: skew 114.8 ps (listed); setup +4.1 ps, hold +23.0 ps, insertion 583.0 ps
flat timing TT                              PASS: skew 92.3 ps, setup +143.3 ps, hold +10.1 ps
flat timing FF                              PASS: skew 79.9 ps, hold +0.0 ps
port budgets (SS, flat)                     every port in all four copies; ``miss_valid`` 554.2 of 565.8 ps
hand-off views (``make handoff``)           every view and report written
==========================================  =========================================================

Four bank ports have no timed path in flat timing: ``credit_waiter[1]`` of each copy. The bank
returns at most one waiter credit a cycle (``credit_waiter <= 2'(hit || stage4_waiter)``), so
synthesis drives the upper bit from a tie cell.

Release 1.0
-----------

Release 1.0 is f1f3b97, the commit of run 53. The sign-off command's checks of run 53, as ``make
signoff`` ran them and again with ``--release`` from the same checkout:

::

  SIGNOFF PASS rtm_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rtm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  --release:
  SIGNOFF PASS rtm_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rtm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The checks that passed at both levels are size, structure, placement, design, parasitics,
electrical, slack, crossings, corners, grid, lvs, equiv, routing, power, coverage, exceptions,
clocks, constrained, sdc, bench, ir, rtl, macros, gatesim, drc, mutants and goals, with record
under ``--release``, and levels at the top. Not applicable: lock (the checkout has no locked
copy beside it; the lock check passes on the development checkout), frozen (no frozen design),
antenna (the kit has no antenna rules), rebuilt (no rebuilt view), faults (no fault listed) and,
in the bank, levels (it holds no hardened block). The equivalence check compares both levels with
``scan_en`` at 0 only, and in the bank 76 of 15,220 compare points rest on 20,000 random cycles
and not on a proof. The project's own checks are in the table above: two fail and are listed,
so the release is not signed off. ``make handoff`` wrote every view and report from run 53's
databases, and ``runs/rtm_handoff_run53_excerpts.txt`` holds excerpts of the reports.

What did not run or went wrong
------------------------------

- The trials ran single stages on run 52's databases, beside one another on the machine; their
  thread counts were the flow's own, but they are not runs of the flow and are not kept.
- The bank's routed utilization moved only from 55.5% to 55.4%, because run 53's hold repair at
  global route added 379 more hold buffers than trial 53b did from the same placement. The two
  tree stages differ, and which difference moves the hold repair was not traced.
- The drc check of the top samples windows, as in run 52; the trunk's M6 and M7 at five times the
  width, first drawn in run 53, passed it, but the windows that it did not read were not checked.
- Flat hold at FF has no margin left (0.0 ps inside ``u_bank1``), and the bank's own hold at FF is
  +0.04 ps. Both pass; neither has room for a change of the bank.
- ``miss_valid`` kept 11.6 ps of its budget (49.2 ps in run 52). It is held by the top's setup
  repair only where it comes within 25 ps of the budget, so its margin varies from run to run.

Misses and attempts
-------------------

======================================  ============================================================
miss                                    attempts and best figure
======================================  ============================================================
flat skew at SS (100 ps)                the clock redesigned through both levels (runs 49, 50), the
                                        top's leaves, trunk rule and dummy loads (run 50), the
                                        bank's gates as leaf drivers with the far-half rule (run
                                        52), the top's late leaves trimmed and lifted (run 53).
                                        Best: 114.8 ps (run 53); TT and FF pass. The banks alone
                                        reach about 102 ps at SS.
flat insertion at SS (595 ps)           met: 583.0 ps in run 53 (598.8 ps in run 52).
bank utilization (54%)                  the clock without trees below the gates (run 52: 55.5%),
                                        the kit's HB hold cells (trial 52a: 55.5%), the scan enable
                                        tree from small buffers (run 53: 55.4%), gate patches along
                                        the scan chains (trial 53c: 55.9%, not kept). Best: 55.4%
                                        (run 53). The excess is the hold buffers, 3,073 in run 53.
======================================  ============================================================

Each remaining miss has had at least three different attempts, each at a traced cause. Release
1.0 therefore goes out from run 53 with both misses listed in ``signoff/pending``, and the block is
not signed off.
