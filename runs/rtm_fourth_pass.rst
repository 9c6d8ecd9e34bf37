Fourth full pass: supplies, abstracts and crossings at the top
==============================================================

This pass rebuilt both levels from a clean build directory (runs 42 to 44) after fixing what run
37's sign-off run had found in the power grid, the bank abstract and the sign-off configuration,
and took the top through detailed routing with the global-route stage of run 41. Timing is at SS
with the derates and uncertainty of the constraints; the stage reports of the flow load SS and
FF together.

North banks cut off from the grid
---------------------------------

Run 37's grid and macros checks found ``u_bank2``'s VDD and VSS cut off from the grid. The same
failure shows on the placed database of this pass (``signoff run ... --only grid,macros`` on a
scratch copy of the configuration)::

  fail connected/VDD: 2000 pins and shapes are cut off: u_bank2/VDD, u_return.g_bank[2].data[10]$_DFF_P_/VDD, ...
  fail supply/rtm_bank: 2 faults: u_bank2/VSS does not reach the grid of VSS, u_bank2/VDD does not reach the grid of VDD

Each bank had a macro grid of its own, whose M7 straps covered only the bank. Over the south banks
they reach the die's south edge and carry supply pins there; over the north banks, which stand
60 nm below the die's north edge since run 37, they ended at y = 274.2 um, 1.9 um short of it,
with no pin and no joint to the core grid, whose M7 straps stopped at the bank outlines. The
banks' M6 pins do not reach the spine's M6 straps either (x 130.0 to 227.4 um against bank edges
at 129.7 and 229.7 um). ``flow/pdn_top.tcl`` now runs the core grid's M7 straps over the whole
die, banks included, since the bank abstract blocks only M1 to M6, and the bank grid only places
the M6 to M7 vias on the bank pins (300 per net and bank). The M7 pairs moved by 1.6 um (offset
3.6 um) so that no strap lands on a bank edge: at 2.0 um the strap at x = 229.2 um overlapped
bank 1 and bank 3 by 28 nm and got one-column vias. The feed points of the IR analysis were
generated again from this grid (429 for each net).

The grid check on that grid then found seven VSS pins cut off, the tap and end cells of the
spine's bottom row. The ground rail of a row at y = 0 lies half outside the die, and the grid
generator dropped every via to it (PDN-0195, 19 warnings). ``flow/floorplan_top.tcl`` removes
the row on the die's south edge, which held no logic. The grid check then passed on the power
grid database (``PASS grid 7 of 7``), and the macros check found every bank supply on the grid.

Bank abstract against the top's database
----------------------------------------

The macros check also found the bank's LEF different from the master in the top's database in
12 obstruction layers. The top is floorplanned and placed with the placed bank's abstract and
keeps that master to the end, while sign-off compares it with the routed bank's abstract, whose
occupied extents are larger. ``flow/abstract.tcl`` now widens every obstruction to the whole
outline (0, 0, 129.708, 133.11 um, on LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP and M1 to M6). The
placed and the routed abstracts of this pass are identical.

Sign-off configuration at the top
---------------------------------

The structure check listed 30 unread inputs and the crossings check 193 crossings without an
entry. ``signoff/rtm.toml`` now allows the unread APB inputs (``pprot``, the strobes of byte
lanes 2 and 3, and the 25 write data bits outside the register fields), and lists the crossings
by scheme: the two reset ports, the reset state passed between the domains, the CTRL fields, the
request and acknowledge toggles and the status flags through synchronizers, the counter index and
invalidate flag and the counter value as qualified data, and one constant bank credit bit. On the
placed database of this pass (structure and crossings only)::

  PASS  structure    7 of 7 items passed   (note: unread inputs that are listed: 30)
  PASS  crossings    11 of 11 items passed

The constrained failure (no bound on the path from ``scan_in[20]`` to
``u_apb.u_acknowledge_sync.stage1`` SI) came from timing every scan port against ``clk``: chain
20 shifts on ``pclk``, and in functional mode the false path from the scan inputs overrode the
bound between the clocks. The constraints now time chain 20's ports against ``pclk``. The early
run on the placed database passes constrained (19 of 19); a whole run on a routed top is still
to confirm these three checks.

Bank: runs 42 and 43
--------------------

The bank was rebuilt from synthesis. Its detailed route on 14 threads (run 42) and on 8 threads
(run 43) came out the same: equal sign-off figures, and equal timing views. Neither reproduced
run 34: the cell area is 3,213.5 um2 against 3,211.0, and the sign-off run failed two checks::

  FAIL  electrical   slew/func/SS: 9 pins over; worst clone6445/A 0.3406 ns (at most 0.32)
  FAIL  slack        hold/func/FF: -1e-05 ns, ...half_data[218]$_DFF_P_/QN to ...half_data[79]$_DFF_P_/SI

The hold miss is a shift path through a hold buffer that is already RVT. ``flow/eco.tcl`` now
takes each launching flop of a hold miss within 8 ps to RVT where its setup slack stays above
10 ps, and each driver of a slew miss to SLVT. On the bank it swapped that one flop (its output's
setup slack at SS is 527 ps), and the sign-off run on run 43 then passed slack with +3.975 ps of
hold. The timing views did not change. Every slew miss is on one net, ``net3764``, whose driver
``place3765`` is already a ``BUFx5_ASAP7_75t_SL``, so no swap can mend it: it needs a larger
driver or a buffer, and so new wiring. A trial ECO stage that resized and buffered on the
routed database and routed the changed nets again crashed in the detailed router's data
preparation (signal 11) in two tries, once in the session of the repair and once in a fresh one;
it is not in the flow. Run 43's sign-off run::

  SIGNOFF FAIL rtm_bank (not signed off): 26 passed; failed: electrical
  setup_slack_ns=0.011804 hold_slack_ns=0.003975 power_mw=44.683 cell_area_um2=3213.5

Top: run 44
-----------

The top was rebuilt from synthesis with the changes above, on the bank views of runs 42 and 43 (the same files). After the
clock tree (nominal arrivals at SS without derate, from the stage log)::

  group                     sinks      min     mean      max
  u_bank0 flops                 -    519.1    548.6    572.3
  u_bank0 spine registers     828    546.5    556.4    568.5
  u_bank1 spine registers     828    533.9    561.1    585.6
  u_bank2 spine registers     828    547.6    562.8    572.0
  u_bank3 spine registers     827    510.2    551.8    584.4
  core tree                  7756    509.5    536.3    575.7
  clk insertion 509.5 to 585.6 ps, skew 76.0 ps, window 510 to 565 ps

The bank's own tree reads 289.5 to 342.7 ps in its timing view, against the plan's 290 +/- 20 ps, so the
bank flops reach 572.3 ps nominal, 600.9 ps with the 5% late derate, over the 595 ps insertion
limit before any top-level spread. Bank 1's and bank 3's spine registers reach 585 ps. The
stage's timing: setup -2.5 ps, hold +9.3 ps.

The global-route stage (23 minutes, two global routes of 3.9 minutes each, no overflow, 1,016,454
um) ended at setup +4.2 ps, hold -5.9 ps and 7 slew violations up to 379.9 ps; 346 nets have
guides longer than twice their half perimeter plus 50 um (run 41: 357).

Detailed routing (``flow/drt.tcl``, 14 threads) started from these guides and ran to its cap of
20 iterations in 2 h 28 min, about 12 minutes of it in pin access. The violation counts after each
iteration (``build/rtm/routed.log``)::

  iteration   0       1      2     3    4    5    6    7    8    9
  violations  23,999  4,779  3,825  528  386  364  335  297  292  291
  iteration   10      11     12     13   14   15   16   17   18   19
  violations  285     279    279    272  271  268  265  489  306  268

Run 37's first two iterations had left 41,355 and 12,176. The first eight iterations took 40 minutes;
from iteration 12 on each took 8 to 20 minutes on 1 to 4 threads. The 268 left are metal spacing
(138), shorts (53), end-of-line spacing (40) and end-of-line keep-out (37); the cap was first 5
and was raised to 20 for this run (``flow/rtm.tcl``).

The ECO stage then swapped 148 cells: 17 drivers of 124 slew misses to SLVT and 97 launching
flops of hold misses to RVT, besides the setup swaps. Its stage report read hold -19.2 ps before
and -19.4 ps after, with SS and FF loaded. The final stage left 670 supply pins of the placed
clock trunk and its delay buffers on no net, because ``global_connect`` skips dont_touch cells;
``flow/final.tcl`` now ties them, and the final database of run 44 was written again with that
change (no pin on no net).

The routed top (``make build/rtm/final.png``; the picture of run 37 was blank, see below):

.. image:: rtm_routed_run44.png

The GDS holds two stray placement-blockage boxes (layer 31/0) that reach y = 143,040 um, 1,000
times the north banks' height: ``flow/north_tracks.tcl`` set ``north_y`` in database units, and
the floorplan then used it as microns for the channel blockages. The variable is renamed, which
takes effect from the next floorplan; run 44's GDS still has the boxes, and the picture script
now frames the placed cells rather than the whole layout; those boxes had made run 37's picture
blank.

Flat timing of run 44
---------------------

``make flat`` on the final netlists and SPEF of runs 43 and 44, one corner a session::

  corner   setup WNS   hold WNS (TNS)     insertion max   skew
  SS         +10.6     -23.5 (-124.9)     654.6 (> 595)   216.0
  TT        +160.7     -10.9              513.4           178.7
  FF        +214.2     -21.0              432.9           157.1

Setup is met; run 37 read -1,335.5 ps at SS on its detoured nets. The latest sink is
``u_return.g_bank[3].data[116]`` (654.6 ps at SS, with the derate), a spine register on bank 3's
branch; the earliest is a bank 1 fill-buffer flop, and the skew of 216.0 ps runs between them
from ``clk_trunk_3``. After the top's clock tree the bank-facing spine registers of banks 1 and 3
already reached 585 ps nominal, and the bank's own tree spans 289.5 to 342.7 ps against the
plan's 290 +/- 20 ps, so the bank flops alone reach 600.9 ps with the derate. Both trees need
work before insertion and skew can be met.

The spine time used at the bank ports (``build/flat/SS/port_budgets.txt``) is within the first
budgets everywhere but ``fill_data`` (392.8 ps of 377.2). ``req_tag`` (363.5) and ``rst_n``
(363.6) came within 14 ps, ``fill_beat`` within 67 ps and ``miss_valid`` within 48 ps of their
budgets; every other port kept 100 ps or more, ``ret_data`` 380.5 ps (run 37: 79 ps over, on
detoured nets). The rebudget follows from these figures: 45% of the period outside the bank for
``fill_data``, 42% for ``req_tag`` and ``rst_n``, the rest unchanged (``sdc/rtm_bank_func.sdc``,
specification, Budgets). At placement the bank's ``fill_data`` path to its beat register keeps
441 ps of slack under the old budget. Runs 43 and 44 were made with the first budgets; the next
bank run is the first with the new ones.

Sign-off of run 44
------------------

``signoff run signoff/rtm.toml`` (-j 10) on run 44's final files. Every check but drc, levels,
goals, faults and record ended; the run was stopped in its drc check after 33 minutes, when the
deck's windows of the GDS had passed 41,000: the stray blockage boxes above made the layout
143 mm tall. No verdict and no record were written. The checks that ended::

  PASS   lock size design equiv coverage bench parasitics placement corners gatesim power mutants
         rtl exceptions sdc
  PASS*  structure crossings grid macros ir constrained   (* failed only because the pending
         list still held a row for each; the rows are removed)
  OPEN   electrical  slew 86 pins at SS, worst u_front.u_freeze.g_entry[13].entry_line[36] SI
                     0.370 ns; 39 at TT, 48 at FF
  OPEN   slack       setup met at every corner and mode; hold -1.9 ps SS (4 endpoints), -9.6 ps TT
                     (49), -19.4 ps FF (254): u_return.g_bank[0].data to the pipe return
                     registers, and shift paths from scan_in[16]
  OPEN   clocks      clock slew 101.0 ps at TT (bank_fill_data[460]/CLK), 322 of 11,128 pins
                     over 60 ps
  OPEN   lvs         3 shorts (VDD to apb_prdata[14], apb_prdata[15] and apb_pwdata[3]; VSS to
                     apb_prdata[16], bank_fill_data[197] and l1_fill_data[162];
                     bank_fill_data[235] to bank_fill_data[236])
  OPEN   routing     the router's violations: metal spacing, shorts and end-of-line rules on
                     M2 to M7

Static IR drop at the 429 feed points of each net: 0.76% on VDD and 1.01% on VSS (limit 1.5%).
Nearly all routing violations lie where supply straps end: at the die's north and south edges
among the port pins (M5 to M7, y = 0.1 and 276.1 um) and at the spine's edges beside the bank
pins (M4 and M6, x = 129.8 and 229.7 um). Pulling those strap ends back from the pins is the
next change to the power grid.

``flow/gds.py`` now leaves placement blockages out of the GDS, since they are no layout, and run
44's GDS was streamed again with that change (the layout is 359.4 by 276.2 um). A run of the drc
and lvs checks alone on it (-j 14) gave lvs as above (3 shorts, 6 of 7 items passed) and was
stopped after 15 minutes in drc, which was still writing the deck's windows of the GDS (699 so
far). The top therefore has no drc result yet; its drc run needs a session of its own.

The scan shift simulation passes through all 21 chains on run 44's routed netlist with run 43's
(``make scan-sim-top``, 22 minutes), and the bank's 4 chains on run 43's (``make
scan-sim-bank``). The four-state reset simulation passes on both synthesized netlists
(``make reset-xsim-netlist``).
