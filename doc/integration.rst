Integration notes
=================

``rtm`` is delivered as a hard block of 359.4 x 276.4 um, with its four banks placed inside as
copies of one partition. The chip places 84 copies, one in each streaming multiprocessor, beside
the two traversal pipes, the L1, the MMU port and the fault buffer that it serves. The pipe,
return, spill and scan ports lie on the south edge and the L1, MMU, fault, APB, clock and reset
ports on the north edge, all within the width of the spine between the bank pairs. The ports and
registers are specified in the interface manual (Paaliaq-RTM interface), and the budgets in the
specification (Paaliaq-RTM specification, Budgets). The outline is that of the plan. The top's
own logic is estimated at about twice its planned cell count (Paaliaq-RTM specification, Area,
Vt and IR drop), so the spine, and with it the outline, may grow after the top is placed.

Reset and ordering
------------------

``rst_n`` is the core reset of the ray unit and must reach the block together with the pipes,
the L1 logic that holds this block's misses, the MMU port logic and the fault-buffer logic that
reports resolutions to it. All of these are reset at once, so that no response, fill or
resolution for a transfer begun before the reset arrives after it. The block ignores anything
that arrives while it is in reset, and no port takes a transfer while the logic behind it is in
reset. ``presetn`` resets only the APB registers and may be asserted on its own. Both resets may
be asserted asynchronously. They are synchronized inside the block and must last at least the
minimum lengths given in the specification (Resets, Minimum reset lengths), with both clocks
running. At power-on both are asserted together.

The neighbours must keep these rules:

* The MMU answers requests in order, at most four outstanding, without an identifier, and its
  responses are never held back.
* The fault buffer reports a slot resolved only after the MMU has delivered every response that
  names that slot.
* The L1 answers each request with exactly two fill beats, beat 0 first, and takes up to
  4 x ``FILL_DEPTH`` requests (24 with ``FILL_DEPTH`` 6). Fills have no ready.
* A pipe has at most one fetch in flight for each ray, and sends a stack only after a fault
  notice for that ray.

After ``rst_n`` is released, the banks clear their tags for 128 cycles before the request and
spill ports become ready. Neighbours wait for ``ready`` rather than count cycles.

Credit start-up
---------------

The block holds no return credit after reset. Each pipe sends its buffer depth as credit pulses
once it has seen its ``pipeN_req_ready`` high, because a pulse sent while the block is in reset is
lost. The buffer depth needed for full rate and the largest depth the block accepts are given in
the interface manual (Returns). The testbench gives 16 beats.

Clock
-----

``clk`` enters on the north edge on the centre line of the spine, and ``pclk`` near it. The
block's clock port is meant to share one tap of the chip's clock with the texture unit and the
L1. The derated late arrival at every flop and SRAM clock pin, measured from the block's clock
port, is at most 595 ps, and the skew within the block at most 100 ps. The registers on the ports
are clocked at 545 to 565 ps nominal (572 to 593 ps derated), close to the 595 ps of the
texture unit and the L1 on the same tap. The port budgets therefore hold without a clock offset.
``pclk`` has no insertion target and is asynchronous to ``clk``. In shift mode both clocks run at
10 ns.

Power
-----

The supply pins are VDD and VSS straps on M7 over the whole block. The static IR drop budget of
2.5% for each rail is shared between the levels, because the drops add. A bank may drop 1.0%
from its M6 supply pins, and the top's grid 1.5% from the feed points to the bank pins.

Top-level analysis feeds the grid where the chip's M8 straps cross the block's M7 straps. The M8
straps of each net are assumed 21.6 um apart, VDD at y = 5.4 + 21.6k um and VSS at
y = 16.2 + 21.6k um in the block's coordinates, which gives 13 straps of each net across the
276.2 um height. Every crossing with an M7 strap of the same net is a feed point (429 for VDD and
429 for VSS, generated from the grid by ``flow/power_sources.tcl``). That pitch must be
confirmed by the chip's own IR analysis, because a wider pitch lengthens the M7 paths and moves
drop into the block's budget. The drop in the chip grid above M8 is outside this budget.

Scan
----

The block has 21 scan chains on the south edge: ``scan_in[20:0]``, ``scan_out[20:0]`` and
``scan_en``. Chains 0 to 15 belong to the banks (bank k has chains 4k to 4k + 3), chains 16 to
19 to the top's ``clk`` registers, and chain 20 to the ``pclk`` registers. Chains 0 to 19 shift
on ``clk`` and chain 20 on ``pclk``, both at 10 ns, with ``scan_en`` high. Every scan flop has
only an inverted output, so a bit is inverted once for each flop that it passes. Each bank chain
runs from its top-level scan input straight into the bank and leaves it through a lockup latch
in the top, which is transparent while ``clk`` is low, so the bank's later clock cannot make a
bit pass early. The latch adds no shift cycle. ``scan_en`` also drives the test enable of every
clock gate. The chain order and length of each chain are written by the flow to
``build/rtm/scan/chains.txt``.

``scan_out`` is meaningful only in shift mode, with ``scan_en`` high. In functional mode it
follows the last register of each chain and must not be sampled, so the functional constraints
leave it untimed.

Hand-off views
--------------

The views are built by the Makefile from the routed database of each level, and the reports
come from sign-off.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the top with the partitions merged in, and the partition on its own
   * - LEF
     - abstracts of ``rtm`` and of ``rtm_bank``, with pins and blockages
   * - Liberty
     - timing views of ``rtm_bank`` at SS, TT and FF (``make bank-abstract``), each written in a
       session with only its own corner loaded, from an SDC without a driving cell on the clock;
       the top's views are not written yet
   * - netlist
     - Verilog of each level after routing, with scan
   * - SPEF
     - extracted parasitics of each level (ASAP7 has one set of extraction rules for every
       corner)
   * - SDC
     - constraints of each level in ``func`` and ``shift`` mode
   * - budgets and pin order
     - the port budgets of the top and of the bank, and the pin order of every edge
   * - reports
     - flat timing with insertion delay and skew at every sink, IR drop, DRC and LVS

The timing views rest on the SRAM models, which are typical only. Their figures are
estimates derated by 10% at sign-off.
