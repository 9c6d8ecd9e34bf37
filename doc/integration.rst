Integration notes
=================

``rtm`` is delivered as a hard block of 359.424 x 276.21 um with four copies of the bank
partition ``rtm_bank`` placed inside. The chip carries 84 copies, one in each streaming
multiprocessor, beside the two traversal pipes, the L1, the MMU port and the fault buffer that it
serves. The ports and registers are specified in the interface manual (Paaliaq-RTM interface) and
the budgets in the specification (Paaliaq-RTM specification, Budgets). The views and reports named
below are written by ``make handoff`` into ``build/handoff`` from the final databases of both
levels.

These notes describe the layout of run 62 at commit 209c202: run 60's bank and routed top, with
delay cells at the bank outputs that the spine held too briefly and a buffer at one pin over its
capacitance limit added by the top's ECO stage. Both levels end the sign-off command in SIGNOFF
PASS (the bank in run 60, the top in run 62). Flat timing across both levels meets setup, hold,
insertion and skew at every corner and every bank port's maximum and minimum delay (Bank partition
budgets). The bank's routed utilization, 55.8% against the requirements' 52%, is the one listed
miss. The state of every target is in the README and in the run records (Implementation runs,
Fourteenth pass). The port budgets, clock arrivals and bank budgets below are run 62's where they
name it and run 60's otherwise; the ECO stage changed no clock cell and no port path. The other
figures were established on release 1.0 (run 53) unless they name another run, and were not
established again on runs 58, 60 and 62, whose clock is balanced after routing at both levels;
two checks of the hand-off views rest on run 48, as the table of views says. The views are those
that ``make handoff`` writes from run 62's databases.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 359.424 x 276.21 um, the die and core of the block (1,023 rows of 0.27 um)
   * - layout extent
     - the outline: the GDS of run 54 spans 0 to 359.424 by 0 to 276.21 um and no shape of its LEF
       lies outside (in run 53 the M7 supply pins ran 9 nm beyond the south and north edges)
   * - routing
     - M1 to M7 inside the block, M8 and above free for the chip
   * - signal pins
     - M5 and M7, on the south and north edges only, within the spine (x = 130.716 to 227.868 um)
   * - south edge
     - 950 pins: pipe requests and returns, spill, scan
   * - north edge
     - 468 pins: L1, MMU, fault resolution, APB, ``clk``, ``pclk``, ``rst_n``, ``presetn``
   * - east and west edges
     - no signal pins

The clock, reset and scan enable pins stand at these places:

=============  ======  =============
pin            edge    x (um)
=============  ======  =============
``clk``        north   224.988
``pclk``       north   164.412
``presetn``    north   164.988
``rst_n``      north   170.268
``scan_en``    south   132.348
=============  ======  =============

The order of every pin along its edge, with its layer and position, is in
``reports/pin_order_rtm.tsv``, and the same for the bank's spine edge in
``reports/pin_order_rtm_bank.tsv``. A copy that is mirrored about its vertical axis keeps every
pin on its edge and reverses the order along it.

Clock
-----

``clk`` is meant to share one tap of the chip's clock with the texture unit and the L1, whose
registers are clocked at 595 ps at SS. The block's own tree runs from its clock port through a
trunk in the spine to the four bank clock pins and the spine's registers. Flat timing across
both levels (run 62) gives these arrivals at the 29,963 flop and SRAM clock pins on ``clk``, with the
derates of the constraints and a BUFx2 driving the clock port (7.1 ps of every figure at SS):

======  ===============  ==============  ===============  ==========================
corner  earliest (ps)    mean (ps)       latest (ps)      skew after credit (ps)
======  ===============  ==============  ===============  ==========================
SS      447.8            503.5           575.7            99.9
TT      337.7            382.0           441.2            82.9
FF      274.1            312.8           377.5            87.0
======  ===============  ==============  ===============  ==========================

The mean is that of each sink's midway arrival between early and late. The specification's
targets are 595 ps insertion and 100 ps skew at SS. The latest arrival (the top's
``pipe1_ret_ray[2]``) meets the insertion target with 19.3 ps to spare, and the skew meets its
limit at every corner, by 0.1 ps at SS. Against run 60 the latest arrivals at TT and FF are 1.6
and 1.5 ps later; the ECO stage changed no clock cell, and the cause was not traced. Every sink with its early arrival, insertion and skew is
in ``reports/clock_sinks_<corner>.tsv``, and the flat summary in ``reports/flat_<corner>.txt``.
The neighbours' clock, to which the port budgets refer, is taken at 595, 450 and 370 ps, the
block's latest arrival of run 58 scaled from SS (Port budgets).

``pclk`` has its own small tree, with 62 sinks between 87.5 and 93.5 ps late at SS (run 60), and
no insertion target. It is asynchronous to ``clk``. In shift mode both clocks run at 10 ns.

The top's Liberty states a minimum and a maximum clock tree path. They are taken from the
top's own registers and, at SS, from the bank clock pins, not from the registers inside the banks.
The insertion that the chip's tree is balanced to must be taken from the table above.

Port budgets
------------

Every budget on ``clk`` counts from the neighbours' clock: the registers of the texture unit and
the L1, which share the block's clock tap, are clocked at 595 ps at SS, and the pipes, the MMU
and the fault buffer are assumed to be clocked the same way. At TT and FF the neighbours are
taken at 450 ps and 370 ps, the block's own insertion scaled from SS (Specification, Budgets,
Ports). An input budget is the time from the neighbour's clock edge to the data at the pin, and
an output budget the time from the pin to the neighbour's next edge, both in the functional
mode.

=================  =====  =========  ======  ==================  ================
interface          edge   direction  clock   delay outside (ps)  left inside (ps)
=================  =====  =========  ======  ==================  ================
pipe requests      south  in, out    clk     330                 583
returns            south  out, in    clk     330                 583
spill              south  in, out    clk     330                 583
L1                 north  in, out    clk     420                 493
MMU                north  in, out    clk     470                 443
fault resolution   north  in         clk     515                 398
APB                north  in, out    pclk    2,500               2,470
scan (shift mode)  south  in, out    own     330                 9,640
=================  =====  =========  ======  ==================  ================

The time left inside runs from the neighbour's edge to the next less the 30 ps setup uncertainty.
The block's registers are clocked before the neighbours', so the constraints add the difference
to the input budgets, and the outputs hold until the neighbours' clock and a flop's hold time
after it (13.3 ps at SS, 9.6 ps at TT, 9.4 ps at FF). A neighbour's data may change at its own
clock edge, so the input minimum delays are 0 against the block's earlier reference. The
constraints state all of this against the block's reference register (``at_mean_arrival``),
whose offset from the neighbours is measured at each corner. On run 60's routed top every input
delay grows by 46.7 ps at SS, 38.0 ps at TT and 35.4 ps at FF, every output delay by 37.0, 23.2
and 14.7 ps, and the outputs hold for 137.1, 103.6 and 90.1 ps after the reference register's
early clock, the hold time included (Specification, Budgets, Ports).

The APB ports count from the block's own mean ``pclk`` arrival, and their minimum delays are 0,
because the requirements give no neighbour arrival for that clock. The resets have no budget,
only a bound of one period of their own clock from the pin to the first synchronizer flop
(Reset).

The setup and hold slack of every port at each corner and mode is in
``reports/ports_rtm_<mode>_<corner>.tsv``. In run 62 every port meets its budget at the
neighbours' clock; the nearest input at SS is ``pipe1_req_line[17]`` with 8.3 ps to spare, and
the nearest output at FF is ``mmu_req_valid`` with 2.9 ps of hold.

Bank partition budgets
~~~~~~~~~~~~~~~~~~~~~~

The spine gives each bank input 40% of the period outside the bank and each output 60%, with
``fill_data`` at 45% and ``req_tag`` and ``rst_n`` at 42% after the rebudget from flat timing
(Paaliaq-RTM specification, Budgets). The bank's minimum delays at each corner are derived there
too: 0, -4.3 and -9 ps at the inputs and -65.2, -52.5 and -46.4 ps at the outputs at SS, TT and
FF. ``reports/partition_budgets_<corner>.tsv`` gives every bank port with its budgets, the spine
time used against the maximum delay and the hold time asked against the minimum delay in each of
the four placed copies (two of them mirrored), the spare of the worst copy and the flat setup
slack in each copy. In run 62 every port meets both in all four copies: the nearest to its maximum
delay is ``fill_data[99]`` of ``u_bank0`` with 8.4 ps to spare at SS, and the nearest to its minimum
delay keeps 3.0 ps at SS (``u_bank3/ret_data[506]``), 7.6 ps at TT and 4.7 ps at FF. The top's
return registers are clocked later than the derivation allows, so in run 60 the spine needed 30, 9
and 47 ``ret_data`` and ``ret_ray`` bits held longer than the bank's minimum delay at SS, TT and
FF, by up to 21.0 ps at FF (``u_bank1/ret_data[504]``); the top's ECO stage delays each such output
in the spine (200 delay cells in run 62), and the bank's constraints stand as derived. The top's setup repair holds every port that comes
within 25 ps of its budget to that budget, since the bank's timing view shows the top only the
real timing (run 50: ``miss_valid`` used 596.0 ps while its whole path kept 140 ps of slack).

Reset
-----

``rst_n`` is the core reset of the ray unit and must reach the block together with the pipes,
the L1 logic that holds this block's misses, the MMU port logic and the fault-buffer logic that
reports resolutions to it. All of these are reset at once, so that no response, fill or
resolution for a transfer begun before the reset arrives after it. ``presetn`` resets only the
APB registers and may be asserted on its own.

Both resets may be asserted asynchronously. Each passes two flops of its own clock inside the
block, so the chip's reset tree needs no balance against the clock. The constraints bound the
path from ``rst_n`` to its synchronizer by 943 ps and from ``presetn`` by 5 ns, without a hold
check. Each reset must last at least its minimum length with both clocks running:

===========  ==================
reset        minimum length
===========  ==================
``rst_n``    48 ``clk`` cycles
``presetn``  8 ``pclk`` cycles
===========  ==================

At power-on both are asserted together. The block ignores everything that arrives while it is
in reset, and no port takes a transfer while the logic behind it is in reset. After ``rst_n`` is
released the banks clear their tags for 128 cycles before the request and spill ports become
ready, and neighbours wait for ``ready`` rather than count cycles.

The neighbours must keep these rules:

* The MMU answers requests in order, at most four outstanding, without an identifier, and its
  responses are never held back.
* The fault buffer reports a slot resolved only after the MMU has delivered every response that
  names that slot.
* The L1 answers each request with exactly two fill beats, beat 0 first, and takes up to
  4 x ``FILL_DEPTH`` requests (24 with ``FILL_DEPTH`` 6). Fills have no ready.
* A pipe has at most one fetch in flight for each ray, and sends a stack only after a fault
  notice for that ray.

The block holds no return credit after reset. Each pipe sends its buffer depth as credit pulses
once it has seen its ``pipeN_req_ready`` high, because a pulse sent while the block is in reset is
lost (Paaliaq-RTM interface, Returns).

Scan
----

The block has 21 scan chains with their ports on the south edge, and every flop is a scan flop.
Both clocks shift at 10 ns with ``scan_en`` high. ``scan_en`` also drives the test enable of
every clock gate.

==========  ========  ===============================  ============================
chains      clock     contents                         length
==========  ========  ===============================  ============================
0 to 15     ``clk``   bank k has chains 4k to 4k + 3   1,181 flops (1,180 in the
                                                       first of each bank) and one
                                                       lockup latch
16 to 19    ``clk``   the top's core registers         2,762 or 2,763 flops
20          ``pclk``  the APB registers and the        62 flops
                      ``pclk`` synchronizers
==========  ========  ===============================  ============================

The longest chain takes 2,763 shift cycles to load. Each bank chain runs from its top-level
scan input straight into the bank and leaves it through a lockup latch (``DLLx1``) in the top,
transparent while ``clk`` is low, so that the bank's later clock cannot let a bit pass early. The
latch adds no shift cycle. Every scan flop has only an inverted output, so a bit is inverted once
for each flop that it passes. The order of each chain is written by the flow to
``build/rtm/scan/chains.txt`` and ``build/rtm_bank/scan/chains.txt``. A shift simulation through
all 21 chains passes on run 53's netlists, and so does one through the four chains of the bank's
netlist alone.

The scan ports are constrained in shift mode, each against the clock of its own chain, with the
budgets of the pipe ports. ``scan_out`` follows the last register of each chain in functional
mode and must not be sampled then, so the functional constraints leave the scan ports untimed.

Shift-mode timing covers less than the chains. With ``scan_en`` held at 1 the timing does not
carry ``clk`` through the clock gates, so every register behind a clock gate is unclocked in
shift mode at both levels, and the shift paths into, out of and between those registers are not
timed. The bank's Liberty, written in the functional mode, has no arcs on its scan inputs. On
run 53's databases only ``scan_in[17]``, ``scan_in[20]``, ``scan_out[0]`` to ``scan_out[16]``
and ``scan_out[20]`` have timed paths in shift mode, at SS, TT and FF alike. The shift
simulation passes every chain, but checks function only.

Power
-----

The supply pins are the M7 straps of the top's grid over the whole height: 33 of VDD and 33 of
VSS, 0.544 um wide, in pairs every 10.8 um, with VSS centred at x = 3.600 + 10.8k um and VDD at
x = 4.272 + 10.8k um. The abstract also lists a few small M1, M2 and M6 supply shapes where the
grid meets the east and west edges between the north and south banks.

The static IR drop limit of 2.5% for each rail is shared between the levels, because the drops
add. A bank may drop 1.0% from its M6 supply pins, and the top's grid 1.5% from the feed points to
the bank pins. The drop in the chip's grid above M8 is outside both.

============================  ====================================================
item                          assumption or figure
============================  ====================================================
feed points                   where the chip's M8 straps cross the block's M7 straps
M8 pitch                      21.6 um for each net, VDD at y = 5.4 + 21.6k um and VSS
                              at y = 16.2 + 21.6k um, 13 straps of each net
feed points a net             429 (33 x 13), generated from the grid by
                              ``flow/power_sources.tcl``
SRAM power                    6 mW per 256 x 128, 2 mW per 128 x 64, 4 mW for the
                              64 x 256 (108 mW, 171 mA at 0.63 V in the block)
bank power                    46.7 mW (run 53), about 74 mA at 0.63 V
block power                   215.9 mW with each bank copy at its own figure (run 53),
                              about 343 mA at 0.63 V
drop in a bank                0.94% VSS and 0.70% VDD (run 53, against a share of
                              1.0%; 0.70% in run 51, with the former bank clock;
                              the rise is not traced)
drop at the top               1.05% VDD at bank 0's spine tap, 0.91% VSS (run 53)
============================  ====================================================

The M8 pitch must be confirmed by the chip's own IR analysis, because a wider pitch lengthens
the M7 paths and moves drop into the block's budget.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - file
     - content
     - how it was checked
   * - ``rtm.gds``
     - the top, with the bank's layout merged in from the bank's GDS
     - DRC and LVS in the top's sign-off (run 53; the DRC deck ran on a sample of 202 of the
       top's 1,008 windows). The bank cell inside it matched the bank's own GDS on every layer by XOR
       in run 48, and this was not repeated on run 53. The standard cells that the bank uses
       carry each shape twice (the same geometry), because the kit's GDS and the bank's are both
       read into the top
   * - ``rtm_bank.gds``, ``rtm_bank.lef``
     - the bank's layout and the abstract that the top was built with: obstructions over the
       whole outline on each layer that the bank uses, M6 supply pins in segments between the
       top's M7 straps
     - the bank's sign-off and the top's macro and LVS checks, on these same files (run 53)
   * - ``rtm.lef``
     - the top's abstract from its final database: obstructions over the whole outline on M1 to
       M7, pins on M5 and M7, the M7 supply straps
     - not checked by a tool; it holds the 1,418 signal pins of the pin order report
   * - ``rtm_<corner>.lib``, ``rtm_bank_<corner>.lib``
     - timing models at SS, TT and FF in the functional mode, each written in a session with only
       its own corner loaded, from the functional constraints without a driving cell on the
       clock ports
     - the bank's models equal those that the top was signed off with, apart from the library
       name (run 53). The top's clock-to-output arcs at SS lay within 5 ps of the top's own
       timing on three outputs in run 48, which was not repeated on run 53, and they have not
       been compared with flat timing
   * - ``rtm.v``, ``rtm_bank.v``
     - the final netlists of both levels, with scan
     - LVS and the scan shift simulation (run 53). Each equals the netlist that the sign-off
       wrote from the same database, apart from the filler and tap cells, which only the
       hand-off netlist lists
   * - ``rtm_<corner>.spef``, ``rtm_bank_<corner>.spef``
     - extracted parasitics of each level, read with the bank's under each bank instance
     - flat timing finds parasitics on every loaded net of both levels at SS, TT and FF, and
       no SPEF line that it cannot read (run 53)
   * - ``<level>_<mode>_<corner>_written.sdc``, for both levels, both modes and SS, TT and FF
     - the constraints of each level and mode as the timer holds them on the final database at
       one corner, written by ``write_sdc``. Every port delay names its reference register and,
       at the top, carries the neighbours' offset of that corner, and the file sources nothing.
       Chip integration reads the file of the corner that it times
     - written from run 62's databases, one corner a session. The top's functional files at SS,
       TT and FF each load in a fresh OpenSTA session with the hand-off netlist and SPEF, the
       kit's Liberty and the bank's views, warning only of the filler and tap cells, and give the
       worst setup and hold slack of the top's sign-off at that corner (+2.13 and +17.74 ps at SS,
       +130.87 and +6.80 ps at TT, +188.17 and +2.93 ps at FF; run 60's did so too). The
       shift-mode and bank files were not loaded so
   * - ``rtm_func.sdc``, ``rtm_shift.sdc``, ``rtm_bank_func.sdc``, ``rtm_bank_shift.sdc``
     - the project's own constraints of each level and mode, as signed off
     - the sign-off of each level (run 53)

ASAP7 has one set of extraction rules, so the three SPEF files of a level hold the same
parasitics under the name of each corner, and corners differ only in their Liberty.

Chip integration reads the written constraints. They hold the clocks, case analysis,
exceptions, derates, driving cells, loads and port delays of the project's own files, and each
port delay counts from the clock arrival at a named register of the block, the one nearest the
mean arrival of its clock at the file's corner, as the sign-off and the timing reports choose it.
At the top each delay on ``clk`` also carries the neighbours' offset of that corner (Port
budgets), so a file holds for its own corner only. Times are in ps and capacitances in fF, the
units of the kit's Liberty, and the files set no units.

The project's own constraint files are those that the flow, the sign-off and the timing reports
read. They find the reference register with ``at_mean_arrival`` from the sign-off's ``sdc.tcl``,
which they source, so an integration flow cannot read them as they stand. They are handed over
for their comments, which give the reason for every exception.

The reports are in ``reports/``: the pin order of both levels, the timing of each level in
each mode at SS, TT and FF (worst paths of each path group and a table of every port against its
budget), flat insertion and skew at every sink, and the bank partition budgets in the four copies.

SRAM models
-----------

The SRAMs have Liberty at the typical corner only, which is used unchanged at SS, TT and FF and
derated by 10% in the constraints. Every figure that rests on them is an estimate: the timing of
every path into or out of an SRAM at both levels, the Liberty of both levels, the SRAM clock pins
among the insertion figures, and the IR drop, whose SRAM power is assumed as stated above.
