First placement of the top
==========================

The top was synthesized with ``rtm_bank`` as a black box, read from the bank's placed
abstract (``write_timing_model`` at SS with an ideal clock, and ``write_abstract_lef``), and
taken through floorplan, scan swap, power grid and timing-driven placement. Bank-port timing
therefore rests on a pre-tree view of the bank and is an estimate.

Floorplan
---------

The die is 359.424 x 276.21 um (aspect 1.301). The banks are 129.708 x 133.11 um, the spine
100.008 um and the channels 9.99 um, so that every edge falls on a whole site and row.
``scripts/check_floorplan.tcl`` reports the die clean:

.. code-block:: text

   aspect 1.301
   channel u_bank0 to u_bank2 9.99 um
   channel u_bank1 to u_bank3 9.99 um
   check_floorplan: clean

In runs 5 and 6 the placer spread spine logic along both channels up to 100 um from the spine. The
channels now carry a hard placement blockage. The first run with it (run 7) stopped in
``check_placement`` (DPL-0033), because the tap cells of the channel rows lay under the
blockage. Those taps are now removed after ``tapcell``, and run 9 then passed detailed placement
(``rtm_spine_density.rst``).

Size
----

The top netlist has 10,796 flops and, after placement, 47,780 cells without taps, against
the plan's 18,000. The placer added 8,374 buffers. SLVT makes up 2,120 of 51,774 instances
(4.1%).

Timing
------

Run 6:

.. code-block:: text

   worst slack max -101.09
   tns max -35441.55
   worst slack min -8.53

1,301 endpoints fail setup. They group as follows.

.. list-table::
   :header-rows: 1

   * - endpoints
     - registers
     - path
   * - 552 + 99
     - ``u_front.u_freeze.g_entry[*].entry_line``, ``entry_ray``
     - frozen-ray table: state through the 32-entry allocation select to the load enables,
       about 23 levels (-63 ps in run 5)
   * - 160 + 64 + 64
     - ``u_freeze.slot``, ``timer``, ``beats``
     - the same allocation and resolve select
   * - 44 + 40
     - ``u_xmq.outstanding_page``, ``u_lane.replay_line``
     - translation miss queue
   * - worst
     - ``mmu_req_ready`` port to ``u_xmq.requested``
     - the port's 470 ps budget, a wire from the north edge to the centre (91 ps) and
       about 420 ps of queue logic

In run 5 the worst path went from ``u_front.alloc_line`` through the
translation compare and admission into ``u_sched.pipe_credit`` (-173 ps, 30 levels, with an
adder chain at the end). The RTL changed before run 6, and that path no longer
leads. The paths above need RTL changes: a register on ``mmu_req_ready`` at the MMU
interface, and a pipelined or pre-decoded allocation in the frozen-ray table. The top is 54
ps short of the -47 ps goal.

Not done
--------

Scan chains are not stitched, so every SI pin is open. There is no clock tree, routing or
DRC. 2,664 follow-pin vias on the south die edge were dropped (PDN-0195), because the top's
core coincides with the die.

.. image:: rtm_place.png
