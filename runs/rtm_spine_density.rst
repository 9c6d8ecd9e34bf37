Spine density and port buffers at the top
=========================================

Runs 9 to 11, 13, 14 and 16 placed the top with the current RTL: the shorter stage-1 loop,
the MMU request register that loads only when empty, and the channel blockages with their
taps removed. Run 9 was the first top run to pass detailed placement since the blockages
came in, so the blockages stay.

Diagnosis
---------

Run 9 ended at -62.3 ps with 1,658 failing endpoints. Almost all of them start at the
frozen-ray table's state (``u_front.u_freeze.state``) and cross its 32-entry allocation
select in 20 to 25 levels. The worst path was different: ``pipe0_req_valid`` drove 16 loads
(34 fF) at the die centre straight from the port, 117 ps behind its BUFx2 driver. The
placer had spread the spine logic evenly over the whole spine at the target density of 0.40,
because the spine holds about 9,100 um2 of cells and SRAM in 27,600 um2.

.. code-block:: text

   run 9   0*  -284.105 ... final  -65.238   (repair_timing, before legalization)
   run 9   worst slack max -62.25   tns max -49122.15

Fix
---

The changes were tried on the power-grid database of the run before. Port buffers and a
second setup repair after legalization (run 10) gained nothing at 0.40, because the port
buffers were pulled to their loads along with everything else. A target density of 0.55
(run 11) packed the spine logic toward the centre and the south edge, cut the legal HPWL
from 670,517 to 652,491 um and left the first repair at -26.0 ps, which the second repair
closed.

Run 13 took both changes through ``make top-place`` with the new bank views and the
frozen-ray table as first restructured in the RTL. Its two failing paths came from the pipe
request ports. The valid inputs meet their logic at the die centre, 135 um from their pins
on the south edge, and the port buffer had followed that logic, so the BUFx2 that stands
for the pipe drove 26 fF (93 ps). Run 14 holds every port buffer at its pin through global
placement and releases it for repair and legalization. The buffer then drives the long
wire, and the first repair ended at +10.5 ps in place of -6.0 ps. Run 16 is the full flow
with all of this, new bank views (run 15) and the frozen-ray table as last changed.

.. list-table::
   :header-rows: 1

   * - run
     - density
     - port buffers
     - after first repair (ps)
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - 9
     - 0.40
     - none
     - -65.2
     - -62.3
     - -49,122
     - 1,658
   * - 10
     - 0.40
     - free
     - -82.2
     - -60.7
     - -26,138
     - 1,093
   * - 11
     - 0.55
     - free
     - -26.0
     - +2.3
     - 0
     - 0
   * - 13
     - 0.55
     - free
     - -6.0
     - -2.9
     - -3.6
     - 2
   * - 14
     - 0.55
     - held at pins
     - +10.5
     - +12.3
     - 0
     - 0
   * - 16
     - 0.55
     - held at pins
     - +9.9
     - +12.9
     - 0
     - 0

The paths within 25 ps of failing in run 16 are RTL paths. The pipe valid inputs still
cross the die in the translation match's cycle, which the plan's port register at the
south edge would avoid.

.. list-table::
   :header-rows: 1

   * - start
     - end
     - levels
     - slack (ps)
   * - ``pipe0_req_valid`` (port)
     - ``u_front.g_lane[*].u_lane.lookup_match``
     - 15
     - +12.9
   * - ``u_sched.pipe_credit``
     - ``u_front.u_freeze.state``
     - 20
     - +15.5
   * - ``u_front.resolve_slot``
     - ``count_fault``
     - 24
     - +15.9
   * - ``u_front.u_xmq.state``
     - ``u_front.u_xmq.group``
     - 25
     - +15.9
   * - ``u_front.resolve_slot``
     - ``u_front.g_lane[*].u_lane.resp_match``
     - 26
     - +16.1
   * - ``u_sched.fill_pending``
     - ``bank_req_valid``
     - 19
     - +16.4
   * - ``u_counters.hit_q``
     - ``u_counters.hits``
     - 20
     - +18.0

In run 16 SLVT makes up 858 of 45,671 cells (1.9%), and ``scripts/check_floorplan.tcl``
reports the die clean.

.. code-block:: text

   worst slack max 12.91
   tns max 0.00
   worst slack min 10.06
   slvt 858 of 45671 cells, 1.9%
   check_floorplan: clean

Not checked
-----------

Hold is judged on ideal clocks. Scan chains are unstitched, and there is no clock tree,
routing or DRC. Bank-port timing rests on the views of a bank without a clock tree and is
an estimate.
