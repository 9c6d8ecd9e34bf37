First placement of the bank
===========================

The bank was taken through synthesis, floorplan, scan swap, power grid and timing-driven
placement four times. The runs fixed the outline and the way that the scan enable is
handled in the flow.

Outline
-------

The first synthesis at FILL_DEPTH 6 gave 15,007 cells, 2,156 um2 of standard cells and
5,979 um2 of SRAM. Sized from that count at 52%, with the top at 1.30:1 (bank width
1.3 h - 43.5 um for a 100 um spine and a 10 um channel), the bank came out at
121.6 x 126.9 um. Placement then held 8,810 um2, or 58% of the core, because the scan
swap adds 344 um2, taps and end caps 100 um2 and the placer's buffers about 190 um2.

The outline is therefore sized from the placed area. With 8,900 um2 at 52% of the core
and the same aspect rule, the bank is 129.708 x 133.11 um (2,402 sites by 493 rows), which
is the plan's 129.7 x 133.2 um to within a row. Run 2 placed at 52.4% and run 3 at 52.5%.

.. code-block:: text

   run 1  Design area 8810 um^2 58% utilization.
   run 3  Design area 8910 um^2 52% utilization.
   run 3  utilization 52.5%   check_floorplan: clean

Scan enable
-----------

The functional constraints hold ``scan_en`` at 0. The resizer skips a net under case
analysis, so in run 1 the enable reached all 4,723 scan flops unbuffered (38 ns of slew on
every SE pin). Run 2 released it for the whole flow, and then the 377 ps input budget of
``scan_en`` made it the worst path of the bank (-25.6 ps to the SE pins of the output
register). Run 3 releases it only around ``repair_design`` and holds it again for timing
repair and the reports. Its tree took 320 buffers.

Worst paths
-----------

After run 3 the worst setup paths are functional. Run 4 only lifted the lowest signal layer
from M1 to M2 and ended at +19.4 ps with the same path on top.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack (ps)
   * - ``stage4_kind[0]``
     - ``u_data1.u_ram`` write data, through the fill select (fanout 54 after buffering)
     - +5.8
   * - ``stage4_kind[0]``
     - ``ret_data`` output register, through the same select
     - +7.6
   * - ``u_tags.u_ram`` read data
     - ``lru`` flops, through parity, compare and way select
     - +17.3

The stage-4 request kind fans out to all 512 write-data and output-register bits. It is the
first candidate for duplication in the RTL if the tree or routing costs more than 6 ps.
Hold shows -10 ps on bank inputs (``req_tag`` and ``fill_data`` into the stage-3 and fill
buffer registers) against the 28 - 15 - 15 = -2 ps minimum input budget, which hold repair
after the clock tree must fix.

Not done
--------

The pin channels beside the data SRAMs were first given partial placement blockages at 25%
density. On a trial netlist detailed placement then failed to legalize 278 cells (DPL-0036),
so the channels now have no blockage and the placer fills them lightly (see picture).
Scan chains are not stitched, so 4,723 SI pins are open and show as unconstrained
endpoints. There is no clock tree, routing or DRC yet. 28 vias between M4 and M5 were not
placed at the east edge of the tag SRAM (PDN-0110).

.. image:: rtm_bank_place.png
