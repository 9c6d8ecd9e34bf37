First full pass of both levels
==============================

This pass took the bank from its stitched placement to a routed GDS with a full sign-off run,
and the top from its stitched placement through its clock tree into global routing. The top
was not routed in this pass, so its GDS, views and sign-off run are still to come.

Bank, run 23
------------

.. image:: rtm_bank_routed.png

The routed bank of run 23 (M2 grey, M3 blue, M4 green, M5 orange, M6 magenta, drawn by
``flow/layout_png.py``): the four data SRAMs along the north-east, the tag SRAM in the
north-west corner, and the 512-bit return and fill buses crossing the SRAM row on M6.

Run 23 was made by the flow of commit eb7b3da. It repeated the bank from placement with the
fixes of run 22 (``rtm_bank_first_signoff.rst``):
guides kept in the database, setup repair with a 40 ps margin, hold repair at SS and FF together,
clock nets repaired to 60 ps, and ``scan_in`` false in functional mode. Detailed routing took
47 minutes on 8 threads to 0 violations. Sign-off::

  SIGNOFF FAIL rtm_bank (not signed off): 24 passed; failed: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - check
     - run 22
     - run 23
   * - routing, lvs, parasitics
     - 199 open nets
     - pass
   * - setup, SS
     - -38.8 ps, 41 endpoints
     - -5.0 ps, 4 endpoints (``stage4_kind[0]`` to ``u_data1.u_ram/wd_in[69]``)
   * - hold
     - -21.1 ps at FF, 530 endpoints
     - functional mode clean at every corner; shift mode -35.6 ps at SS on 4 endpoints from
       ``scan_in[3]``
   * - clock-pin slew at TT
     - 64.0 ps on one pin
     - 63.3 ps on one pin (limit 60)
   * - electrical
     - pass
     - 10 to 14 pins at up to 349 ps of slew (limit 320); ``scan_in[0:3]`` without a port buffer
   * - clock latency, skew, port skew (SS)
     - 251, 82, 14 ps
     - 255, 85, 22 ps
   * - cells, cell area, utilization
     - 19,405, 3,120 um2, 54.2%
     - 25,281, 3,537 um2, 56.6%
   * - IR drop, power at SS
     - 0.70%, 44.5 mW
     - 0.70%, 44.7 mW (estimates)

The scan shift simulation passes on run 23's routed netlist: all four chains shift a marker
and a random pattern and hold every flop in its listed place (Icarus, 148 s).

The hold repair with both corners loaded added 6,583 buffers after the tree and 508 after
global routing, which is most of the 5,876 cells that run 23 gained over run 22. A trial of
balancing the gated subtrees with delay at each clock gate's input narrowed the bank's spread
from 82 to 46 ps but removed only 1,147 of those buffers: about 2,600 of the hold endpoints are
shift paths (QN to SI) between neighbours in different gated trees, 256 are the fill inputs
into the beat register and about 500 are SRAM write-data pins with 50 ps of hold. That trial is
not in this flow yet. The shift-path share points at the chain order: chains cut from a
location order cross gated trees at every band.

The scan inputs have no port buffer because the chains are stitched after ``buffer_ports``, and
the functional false path on ``scan_in`` kept the flow's hold repair off the shift paths from
them. ``flow/eco.tcl`` is the scripted ECO on the routed database for these last misses: it
reads the extracted parasitics at SS and FF, buffers the scan inputs, repairs slew, setup and
hold (with ``scan_in`` timed again), moves only new and resized cells, and reroutes the changed
nets. Its first run (run 26) found the misses on the extracted database (setup -5.0 ps, hold
+1.7 ps in functional mode), added 4 scan-input buffers, 6 slew buffers and 10 hold buffers, and
destroyed the wires of 10 nets, but the detailed router then worked on the whole bank again and
reported 352,163 violations at 30% of its first pass::

  eco: 10 nets to route again
      Completing 20% with 0 violations.
      Completing 30% with 352163 violations.

It was stopped there. The final database of run 23 therefore comes straight from detailed
routing, and the ECO stage stays out of the chain until its routing leaves the routed nets
alone; the next thing to try is rerouting from the ECO's own guides only for the changed nets.

Run 27: chains by clock gate and balanced gated trees
-----------------------------------------------------

Run 27 repeated the bank's placement and clock tree (not routing) with three changes that the
hold counts above call for: the stitch keeps the flops behind one clock gate together in a chain,
so a chain crosses between gated trees only at a group's end; scan inputs get their port buffer
at stitch time; and after the tree, delay at each clock gate's input brings every gated group to
the latest group's mean (``flow/clock_balance.tcl``, shared with the top). The hold repair also
times ``scan_in`` again.

.. list-table::
   :header-rows: 1

   * - after the bank's tree, SS and FF loaded
     - run 23
     - run 27
   * - hold buffers
     - 6,583
     - 1,787
   * - every sink, min / mean / max (ps)
     - 217 / 279 / 319
     - 283 / 314 / 340
   * - port registers, min / mean / max (ps)
     - 261 / 280 / 296
     - 299 / 319 / 340
   * - setup / hold WNS (ps)
     - +12.0 / +10.0
     - +39.9 / +8.9

The bank's insertion rises by about 35 ps, which the top's trunk gives back. Run 27 was not
routed in this pass.

Top, runs 24 and 25
-------------------

Runs 24 and 25 were made by the flow of commit eb7b3da from a netlist synthesized before the
L1 arbiter's index fix of commit 05e16a0, and run 24's placement was made before ``scan_in``
became false in functional mode; neither stage was repeated for those changes, so a clean
build gives a slightly different top. The top was placed with its scan chains at +10.1 ps
(run 24). The first placement after
stitching showed -173 ps on paths from the bank-exit lockup latches to ``scan_out``, because a
latch that opens on the falling edge cannot meet a functional output budget; ``scan_out`` is
now untimed in functional mode, which the integration notes state.

The clock tree of run 25 is the placed trunk of ``flow/clock_top.tcl``: 15 buffers from the
north edge down the spine centre line, a pin driver and a spine tap beside each bank's clock
pin, and delay buffers placed from measured arrivals. Its own arrival table at SS, with the
bank's tree taken from run 23's ``clock.txt``::

  group                     sinks      min     mean      max
  u_bank0 pin                   1    274.0    274.0    274.0
  u_bank0 flops                 -    503.2    563.4    585.1
  u_bank0 spine registers     828    544.6    557.3    564.1
  ...
  u_bank3 spine registers     828    556.9    569.9    578.8
  core tree                  7719    510.9    534.1    566.9
  clk insertion 500.7 to 585.1 ps, skew 84.5 ps, window 510 to 565 ps

That is an estimate on placement parasitics, with the bank's internal spread (217 to 319 ps)
taken from its own tree; the flat timing script measures it through both levels once the top is
routed. After the tree, setup repair left -43.5 ps (TNS -1,071 ps) on the path from
``pipe0_req_valid`` through the translation compare into ``u_front.g_lane[0].u_lane.lookup_match``:
the 330 ps input budget leaves 583 ps for the port buffer, a 100 um wire into the spine centre
and the 16-entry compare. Hold repair at SS and FF inserted 11,954 buffers, most on the spill
data into the frozen-ray lines and on shift paths. Both are for the next pass: the compare path
needs either the lanes nearer the south edge or a change in the RTL's stage 1, and the
hold-buffer count points at the same chain-order and gated-tree causes as in the bank.

Run 28, the top's global routing, found no overflow (34% of the routing resource used) and
after its repair left -77.2 ps on the same compare path, with 2,972 more hold buffers. It then
stopped before writing its database::

  Error: grt.tcl, 42 invalid command name "_area"

because ``flow/grt.tcl`` was edited while the run was reading it. The stage must be run again.

Not run in this pass: the top's detailed routing, GDS, views and sign-off run; flat timing and
the top's scan shift simulation on routed netlists; the rebudget of the bank's port budgets from
flat timing. 