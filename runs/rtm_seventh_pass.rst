Seventh full pass: the clock as one structure through both levels
=================================================================

Run 49 rebuilt both levels from synthesis with the clock planned again (Specification, Clocks),
after the plan was reviewed (design review, R19 to R29). Clock arrivals quoted as nominal are at
SS without derates; insertion and skew as specified carry the constraints' 5% derates and the
common-path credit.

Where run 48's clock went wrong
-------------------------------

Run 48's databases were traced net by net, at the clock-tree stage (placement estimate with the
clock wires at M5's resistance) and routed (extracted), with a script outside the flow that
reads each clock net's driver, loads, arrivals and slew.

The bank's tree of run 45 spanned 234.3 to 285.0 ps at the tree stage and 230.0 to 300.2 ps
routed, with the top's BUFx24 driving its clock pin. The gated fill-line halves (256 registers
each) and the return gate's 519 registers each hung below one gate on a tree of their own that
crossed the 100 um fill strip: the level under each gate was a net of 96 to 112 um with ten
loads, 56 to 75 ps of slew at SS on the estimate and up to 161 ps routed, and whole gated groups
moved by up to 23 ps between the two. The balance after the tree put its delay ahead of the
tree's root branch for the ungated group, which delayed every gate behind it as well.

At the top, the trunk came out about 10 ps earlier routed than estimated, the same on every
branch, so it added no spread. The spread came from below the taps, where groups of the tree
builder moved by -25 to +48 ps between the tree stage and the routed database (the front's
stack gate, ``u_front.u_freeze.u_stack_gate``: its gate's clock input arrived 29 ps later
routed). The 125 clock nets over 60 ps of slew at TT after routing (1,438 loads; sign-off counted
1,040 pins) were all the builder's:

- leaves of up to 18 registers within 30 um whose driver stood at the builder's branch point, up
  to 60 um away (``u_front.u_freeze.g_entry[15]``: 88 um in all, 117 ps at SS on the estimate,
  129 ps at TT routed),
- upper levels across the spine (``clknet_1_0__leaf_clk_core_net``: ten loads over 158 um,
  125 ps at SS on the estimate, 145 ps at TT routed).

Most were over the limit at the tree stage already; the stage's repair had not touched them.

Changes
-------

- Clock gates cloned by location (``flow/clock_gates.tcl``): in the bank, a gate with more than
  32 registers or wider than 40 um gets one clone for each near-equal patch (14 gates, 126
  clones); at the top, patches of 16 registers within 20 um, every gate an ICGx5 that drives its
  patch with no tree below it (71 gates, 731 clones).
- Bank: the tree builder balances levels between gated and ungated sinks, and delay cells ahead
  of every leaf driver, gate clone and SRAM clock buffer bring each leaf's mean to the latest
  leaf's (``flow/cts.tcl``).
- Top: the trunk from the port to the die centre and down each leg on a non-default rule of
  twice the width and spacing; at the end of each leg, at one depth, the two bank pin drivers,
  the two spine taps and a tap for the top's own registers of that half; clock wires over
  100 um repeated; leaf drivers moved to their registers; every tap tree's leaves brought to its
  latest leaf (``flow/clock_top.tcl``).
- Window 510 to 550 ps nominal at SS on the tree stage's estimate.
- The top repairs hold in the functional mode with its 25 ps margin, then the shift paths with
  10 ps (``flow/cts.tcl``, ``flow/grt.tcl``).
- The tree builder's non-default rules come off at global route at both levels; the trunk keeps
  its own.

Trials at the clock-tree stage
------------------------------

Five bank trials (run 49a) started from run 45's placement, in separate checkouts, and were
judged on the tree stage's estimate with the bank's clock pin driven by a BUFx24 as the top
drives it:

======================================================  ==================  ================
trial                                                    sinks (ps)          delay cells
======================================================  ==================  ================
run 45: one tree a gate, group balance                   234.3 to 285.0      34
A: gates cloned (32), group balance                      241.9 to 294.5      232
C: gates cloned, no balance                              196.1 to 248.8      0
D: gates cloned, every leaf to the latest leaf           234.6 to 261.2      748
======================================================  ==================  ================

A shows the fault of the old balance: its root for the ungated group was the tree's root
branch, so each step ahead of it delayed every gate as well, and the balance overshot gated
patches by up to 24 ps. D met the bank's 30 ps share on the estimate. On D's global-route
parasitics the same tree read 244.8 to 310.4 ps: every level's wire read longer there than on
the estimate or after routing (run 45: +2.3 ps mean from the tree stage to the routed database),
so the global-route figures were not taken as the judge of spread.

Top trials (run 49b) from run 48's placement on run 45's bank views:

- With the gate clones listed to the tree builder as roots of their own, the builder gave each
  a tree of its own and did not balance them against their tap's tree: leaf means spread over
  130 ps in each tap tree (T2). Unlisted, with every gate an ICGx5 driving its patch directly,
  they spread 60 to 110 ps (T3).
- Brought to the 98th percentile of their tree, the last 2% of leaves stood up to 52 ps later;
  between the two core trees a path from ``u_front.g_lane[1].u_lane.took_port`` (launched at
  583 ps) to ``u_front.u_xmq.slot[8]`` (captured at 494 ps) missed setup by 166.7 ps before
  repair (T4). Every tap tree now goes to its latest leaf.
- T5 stopped in the timer with ``STA-2300`` (a vertex's level against its search level) after
  3,590 delay insertions; every balance now starts from levels built again.

The bank, run 49
----------------

The first build of run 49's bank routed four times slower than run 45 (9,385 violations after
the first pass, 2 h 13 min of processor time): the delay cells ahead of every leaf had copied the
tree builder's non-default rule onto 749 nets (39 in run 45). The rule now comes off at global
route, and the rebuilt bank routed to 0 violations in its usual time.

The bank signs off on its own (``signoff run signoff/rtm_bank.toml -j 4 --record``)::

  figures: ... cell_area_um2=3396.3 ... setup_slack_ns=0.01026 hold_slack_ns=0.00071 ...
           clock_skew_ns=0.0643 clock_slew_ps=45.4 port_skew_ns=0.0308 utilisation_pct=55.8
  SIGNOFF PASS rtm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its clock, with the top's BUFx24 at its pin:

=============================  =====================  =====================
group                          tree stage (ps)        routed (ps)
=============================  =====================  =====================
every sink                     205.0 to 247.9         212.1 to 280.6
ungated registers (881)        209.1 to 232.3         212.1 to 233.3
return gate's registers (519)  222.9 to 236.8         234.2 to 272.9
fill beat registers (256)      218.0 to 236.5         249.2 to 271.3
=============================  =====================  =====================

The tree stage met neither its own trial (D) nor the 30 ps share: the span criterion added 19
clones, and a few patches (``u_fill_buffer.line_entry[4].line_half[1]``, part 8) came out of the
later steps of the stage 20 to 40 ps from the rest. After routing, the gated groups moved about
25 ps later while the ungated ones stayed. Traced edge by edge, one net carries it: the root
buffer's output ``clknet_0_clk`` (four loads across 48 um) took 5.6 ps of wire to the branch
that feeds most gate clones on the estimate and 24.9 ps routed; no other edge moved by more than
5 ps, and the mean change over 1,342 edges was +0.03 ps. The bank's routed spread is therefore
68.5 ps, about what run 45 had, and its cause is now one routed net at the root rather than the
gated trees. The root levels need a route that follows the estimate (a rule and layers of their
own, as the top's trunk has), which is the next change.

The bank holds 21,681 cells (run 45: 20,750) and 55.8% of its core (54.7%): 126 gate clones,
472 leaf delay cells and the buffers of their enables.

The top, run 49
---------------

``make top-gds`` from synthesis on run 49's bank. At the clock-tree stage (nominal, with the
routed bank's view) the taps' leaves came to 2,205 delay cells, and the arrival table read::

  u_bank0 flops                 -    505.8    550.7    574.3
  u_bank1 spine registers     828    531.2    539.3    551.5
  core_north tree            4203    528.4    542.0    556.4
  core_south tree            3957    540.1    551.4    572.8
  clk insertion 504.0 to 575.7 ps, skew 71.7 ps, window 510 to 550 ps

The top's own trees stay within 528 to 573 ps; the bank's 68.5 ps spread decides the whole.
Global route ended with no overflow, setup +9.9 ps and hold +3.9 ps on its estimate and no
electrical miss. Detailed routing stopped after its 20 iterations with 21 violations, all of the
kind ``Rect Only`` on M4 (two places, 180.7, 198.4 and 228.0, 209.8 um), where run 48 reached 0.

==========================  =================  =================
cells, filler and taps out  run 48             run 49
==========================  =================  =================
all                         69,496             67,479
hold buffers                15,931             14,754
clock delay cells           2,290              2,244
clock tree builder          2,631              1,087
gate clones                 0                  708
==========================  =================  =================

Flat timing across both levels
------------------------------

``make flat`` on run 49's netlists and parasitics (4 threads a corner):

=================================  ==============  ==============
figure                             run 48          run 49
=================================  ==============  ==============
setup WNS at SS, TT, FF (ps)       -4.7, +138.9,   +11.9, +161.3,
                                   +208.0          +220.2
hold WNS at SS, TT, FF (ps)        +25.6, +10.5,   +19.9, +9.4,
                                   -1.9            +1.6
insertion at SS (ps)               625.2           607.4
skew at SS, TT, FF (ps)            155.3, 126.1,   146.5, 108.8,
                                   115.7           87.8
``miss_valid`` port (ps, budget    648.3           603.4
565.8)
=================================  ==============  ==============

Setup and hold now meet at every corner, and the skew meets its limit at FF. The latest sink is
a top register, ``u_front.u_xlate.entry_page[235]`` (607.4 ps at SS), and the earliest a register
of ``u_bank3``'s waiters (506.0 ps), with their paths dividing at the die centre
(``clk_trunk_3``). The bank's routed spread (above) and the top tree's late end between them
make the 146.5 ps; the stem's credit is about 15 ps of it.

Sign-off of the top
-------------------

``signoff run signoff/rtm.toml --out build/signoff/rtm -j 8 --record`` on run 49 with run 49's
bank (44 minutes)::

  figures: ... cell_area_um2=9680.2 ... power_mw=211.24 setup_slack_ns=0.011889 hold_slack_ns=0.007873
  SIGNOFF FAIL rtm (not signed off): 24 passed; failed: routing, drc, slack; open: clocks, electrical

The slack check failed only on its stale pending row (``nothing fails under the pending row
rtm:slack: remove the row``): setup (+11.9 ps) and hold (+7.9 ps) pass at SS, TT and FF in both
modes (run 48: setup -5.3 ps at SS). The row is removed. ir, lvs, crossings, equivalence, the
bench on the netlist, power and the rest pass. Open or failed:

- routing: 21 ``Rect Only`` shapes on M4 and M5, all on ``clk_trunk_1_net`` and
  ``clk_u_bank1_pin_net``, two of the trunk nets that carry the new rule of twice the width.
  The sign-off notes that nets with a non-default rule were held to the LEF's spacing. The rule
  is to be narrowed to spacing, or to M6 and M7, where the trunk runs.
- drc: 4 ``M4.AUX.3`` (M4 may not bend) and 6 ``M4.W.3`` (vertical M4 width an even multiple of
  its minimum) markers, all at x = 179.4 to 180.7 um on the spine's centre line, where the
  trunk runs. Twice the minimum width is exactly what ``M4.W.3`` forbids, so the trunk's rule
  must leave M4's width alone.
- clocks: clock slew 84.8 ps at TT at ``scan_lockup_13/CLK``, 36 of 11,128 pins over (run 48:
  133.1 ps, 1,040 pins). Not traced yet.
- electrical: 13 slew misses at SS, on the lockup latches that end chains 0, 1 and 3 and the
  buffers of their ``scan_out`` ports (a DLLx1 driving the wire to the south edge), two placement
  buffers and the scan paths of ``u_return.g_bank[2]``'s data registers.

Scan shift and the own checks
-----------------------------

``make scan-sim-top`` on run 49's routed netlists (the ICGx5 gates with the project's own gate
model): ``21 chains, 0 failed``, 30,004 flops checked in place after 11,061 shift cycles (33
minutes). The floorplan check is clean on the top's final database (``scan_in[8]``'s pin now
lies inside the span) and fails on the bank's utilization, 55.8% against 54%.

Not done, and next
------------------

- The bank's root levels need a route that follows the estimate: one root net moved 19 ps after
  routing and sets the bank's 68.5 ps spread, and with it most of the flat skew and insertion.
- The bank's tree stage met 26.6 ps in trial D and 43 ps in the built pass; the difference (the
  40 um span criterion or the repair after cloning) was not isolated.
- The spine taps are balanced at SS only; their arrivals at FF are not reported by tap (design
  review R19).
- Port budget: ``miss_valid`` uses 603.4 ps of 565.8 ps in ``u_bank1``'s context; not addressed.
- The integration notes still quote run 48's clock figures per corner.
- The top's picture (``rtm_routed_run49.png``) shows the M7 grid over the banks and spine.
