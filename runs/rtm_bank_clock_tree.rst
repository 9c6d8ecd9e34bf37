Bank clock tree and SRAM clocks
===============================

Runs 17 to 20 took the placed bank (run 17, scan chains stitched) through clock tree synthesis
with ``flow/cts.tcl``. The tree is the tool's own below the bank's ``clk`` pin, built with
``set_wire_rc -clock -layer M5``, LVT buffers and the 14 clock gates of the RTL. Arrivals are the
late arrival of the rising edge at SS with the sign-off derates, on placement estimates.

Run 18: SRAMs on gated leaves
-----------------------------

The SRAMs' clock pins are taken off the clock net before the tree is built, because the tool
would otherwise put them on a macro tree of their own, clocked well before the flops. The first
script hung each SRAM on the nearest leaf net after the tree. The nearest leaves were those of
the fill-buffer clock gates, so the data SRAMs would have been clocked only while a fill-buffer
line was written::

  u_data0.u_ram clock joins clknet_leaf_13_u_fill_buffer.line_entry\[5\].line_half\[0\].half_clock

The script now traces each candidate net back to the clock port and refuses any that passes a
clock gate. The same run showed 192 to 317 ps of latency (125 ps of skew).

Run 19: level balancing
-----------------------

``-balance_levels`` spread the latency to 121 to 348 ps (227 ps of skew) and was dropped.

Run 20: SRAM buffers placed from measured arrivals
--------------------------------------------------

With a reach of 40 um, no ungated leaf lay near the data SRAMs, whose pins face the fill
buffer, so all five landed on one leaf, the hold repair ran out of buffers (RSZ-0060) and the
stage failed. The script now gives each SRAM a buffer of its own beside its clock pin, fed
from the ungated tree net whose measured arrival, with the buffer and the wire, lands nearest
the mean of the flops, and corrects that choice from the measured SRAM arrival in up to three
rounds. Smaller leaf clusters (20 sinks, 25 um) were set in the same run.

.. list-table::
   :header-rows: 1

   * - sinks
     - run 18 (ps)
     - run 20 (ps)
   * - port registers, min / mean / max
     - 257 / 266 / 323
     - 261 / 280 / 296
   * - SRAM clock pins, min / mean / max
     - 276 / 334 / 384
     - 271 / 281 / 288
   * - every sink, min / max
     - 248 / 384
     - 217 / 319
   * - hold buffers after the tree
     - 1,242
     - 1,356
   * - setup / hold WNS after repair
     - +14.0 / +9.8
     - +12.0 / +10.0

The bank's port registers are now within 20 ps of their mean, inside the 30 ps that sign-off
allows. The spread over all sinks is still 102 ps, because a few flops of the gated fill-buffer
halves sit one level higher in their tree (217 ps) and the upper halves, spread along the SRAM
row, reach 319 ps. That alone uses the whole 100 ps skew budget of the two levels, so the flat
timing run will show a skew miss until the gated halves are balanced. The mean at the port
registers (280 ps) is written to ``build/rtm_bank/views/clock.txt`` for the top's tree.

Run 21 (global route) kept 0 overflow, +4.3 ps setup and +10.1 ps hold on routing estimates,
with 124 more hold buffers.
