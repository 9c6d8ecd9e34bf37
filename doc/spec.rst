Paaliaq-RTM specification
=========================

Paaliaq-RTM is the node-fetch port of the ray unit. Two traversal pipes send node fetches, each
a 43-bit virtual line address and a 7-bit ray identifier. The block translates the address
through a small translation cache, looks the line up in one of four node-cache banks and returns
the 64-byte node to the pipe as two 256-bit beats. Bank misses are merged onto one L1 port.
When a translation faults, the ray is frozen and its traversal stack is parked in a spill SRAM
until the fault buffer reports the fault resolved, after which the stack is returned and the
fetch is replayed. Other rays proceed in the meantime.

The block is built in ASAP7 for a 943 ps clock at SS, 0.63 V and 100 C. The chip holds 84
copies, one for each streaming multiprocessor. What is seen at the ports and in the registers is
given in the interface manual (``interface.rst``).

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - contents
   * - top
     - ``rtm``
     - one
     - translation, bank scheduler and crossbar, return select, freeze and spill control, L1
       and MMU interfaces, APB registers, counters, spill SRAM
   * - bank partition
     - ``rtm_bank``
     - ``u_bank0`` to ``u_bank3``
     - one 16 KB bank with its tag SRAM, four data SRAMs, lookup pipeline, miss queue and
       fill buffer

The bank is hardened once and placed four times. Inside the top, the fault path is the unit
``u_front`` (``rtm_front``), which holds the two request lanes (``rtm_lane``), the translation
cache (``rtm_xlate``), the translation miss queue (``rtm_xmq``) and the frozen-ray table
(``rtm_freeze``). The data path is made of the scheduler (``rtm_sched``), the return path
(``rtm_return``), the L1 interface (``rtm_l1``), the APB registers (``rtm_apb``) and the
counters (``rtm_counters``).

=================  ==========================================================================
item               names
=================  ==========================================================================
clocks             ``clk`` (943 ps) and ``pclk`` (5 ns, asynchronous to ``clk``)
modes              ``func`` and ``shift`` (both clocks at 10 ns)
resets             ``rst_n`` (core) and ``presetn`` (APB), both active low
sizing parameter   ``FILL_DEPTH``, fill-buffer lines per bank, 4 by default, accepted from 2 to 6
=================  ==========================================================================

``FILL_DEPTH`` is set in the package ``rtm_pkg`` and never overridden on an instance. The first
synthesis sets it to the value whose bank size is nearest to 20,000 cells.

Address split
-------------

Because a 64 KB page holds 1,024 lines of 64 bytes, the low 10 bits of the line address are not
translated. Bank and set are taken from those bits, which lets bank decode and admission run in
the same cycle as the translation compare.

==============  ==================  ==========================================================
field           bits                use
==============  ==================  ==========================================================
page            line[42:10]         33-bit virtual page number, compared in the translation cache
bank            line[1:0]           selects ``u_bank0`` to ``u_bank3``
set             line[8:2]           one of 128 sets in the bank
tag             {frame, line[9]}    25 bits, stored in the tag SRAM
physical line   {frame, line[9:0]}  34 bits, sent to the L1
==============  ==================  ==========================================================

Request pipeline
----------------

A request that hits is handled in the following stages. The cycle numbers count from the clock
edge on which the request is transferred at the pipe port, which ends cycle 0.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - place
     - work, and the register loaded at the end of the cycle
   * - 0
     - port
     - spine, south
     - transfer into the lane register of the pipe (the stage-1 register)
   * - 1
     - translate
     - spine, centre
     - both pages compared with 16 entries, bank decode and admission, and a granted request
       loaded into the crossbar register of its bank
   * - 2
     - crossbar
     - spine to bank
     - bank input register
   * - 3
     - tag read
     - bank
     - tag SRAM read at the set
   * - 4
     - tag compare
     - bank
     - parity and compare of both ways, way select and miss-queue compare, with the four data
       SRAMs addressed by {way, set} and clocked
   * - 5
     - data read
     - bank
     - the 512-bit node into the bank output register
   * - 6
     - bank return
     - spine, beside the bank
     - spine register of that bank
   * - 7
     - return select
     - spine, south
     - return register of the pipe, which takes its node from one of the four spine registers
   * - 8
     - port
     - pipe
     - beat 0 valid at the pipe port, beat 1 in cycle 9

A hit without contention therefore gives its first beat 8 cycles after the transfer. Every bank
has the same registers on this path, and the difference in wire length between the near and the
far banks is absorbed inside stages 2, 6 and 7. The latency is therefore 8 from all four banks. A
bank accepts one request a cycle and hands over the whole node in one cycle, and the return
register of the pipe sends it as two beats.

Admission
---------

Stage 1 is the only place where a request waits. In every cycle the scheduler grants each bank at
most one of the following: a lookup from pipe 0, a lookup from pipe 1, or a bubble that the bank
has asked for. When both pipes present a lookup to one bank, the priority alternates between the
pipes from one such collision to the next. A request that is not granted stays in its lane
register and tries again in the next cycle, and the pipe's ready stays low meanwhile.

A grant in cycle g makes these reservations:

* the bank output register in cycle g + 4,
* the return bus of the pipe in cycles g + 7 and g + 8 (one cycle for a fault notice),
* two credits of the pipe (one for a fault notice),
* for a lookup, one miss-queue credit and one waiter credit of the bank.

A lookup is held when its pipe has fewer than two free credits, its return cycles are already
reserved, its bank has no miss-queue or no waiter credit, or its bank is taken by a bubble in
that cycle.

Bank credits
~~~~~~~~~~~~

The scheduler keeps two credit counts for each bank. They guarantee that every lookup that
reaches stage 4 finds a free miss-queue entry and a free waiter at any ``FILL_DEPTH`` from 2 to 6,
which is why no bank needs a stop signal.

===============  ==================  ========================================================
credit           value at reset      given back by the bank
===============  ==================  ========================================================
miss-queue       ``FILL_DEPTH``      when a lookup hits, when a lookup merges into an entry,
                                     and when an entry is freed
waiter           2 x ``FILL_DEPTH``  when a lookup hits and when a waiter has been returned
===============  ==================  ========================================================

The bank reports the credits given back in each cycle on ``credit_entry`` and
``credit_waiter`` (0 to 2 each).

Bubbles and side returns
~~~~~~~~~~~~~~~~~~~~~~~~

A bank asks for a fill as two consecutive bubbles (``ask_fill``) and for a waiter return as one
bubble on a named pipe (``ask_waiter``, ``ask_pipe``). A bubble needs no bank credit and is
granted ahead of lookups, also while the bank has no credit. The two bubbles of a fill are
granted in consecutive cycles with nothing between them, and they reserve no pipe. A waiter
bubble reserves its pipe's return bus and two credits like a hit.

Waiter bubbles, stack returns and fault notices take return cycles that no lookup has reserved.
One that has waited 8 cycles holds the next lookup of its pipe until it is granted, so that a
pipe issuing at full rate cannot starve them.

Rate and credit
~~~~~~~~~~~~~~~

With both pipes issuing every other cycle to uniformly random banks and every lookup hitting,
only same-bank collisions delay a request. In the worst alignment both pipes present a request in
the same cycle. The two name the same bank with probability 1/4, and the loser waits one cycle,
so each pipe loses one cycle in eight requests. Its request period grows from 2 to 2.125 cycles
and the two pipes deliver 2 / 2.125 = 0.94 node per cycle. Pipes that issue in alternate cycles
never collide and deliver 1.0. About 0.95 node per cycle is expected against the 0.8 target.
Each pipe's return bus carries one beat a cycle, which bounds the rate at 0.5 node per cycle for
each pipe.

The two credits of a node are taken at its grant in cycle 1. The pipe reads beats 0 and 1 in
cycles 8 and 9 and can give their credits back in cycles 9 and 10. Each pulse passes the port
register and the credit counter, so the credits can be used again from cycles 11 and 12, and a
node holds its two beats of credit for 10 and 11 cycles. When a pipe issuing every other cycle
has a request admitted, 9 beats of its credit are in flight (4 first beats and 5 second beats),
and the request needs 2 more. Full rate therefore needs 11 beats of credit for each pipe. A pipe
may give up to 31 beats of credit.

Bank
----

Tags, parity and replacement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tag SRAM (128 x 64) holds one word per set. The data SRAMs (256 x 128) are addressed by
{way, set}. Data SRAM k holds bytes 16k to 16k + 15 of the line, and beat 0 comes from SRAMs 0
and 1.

===========  ============================================================================
bits         content
===========  ============================================================================
[26:0]       way 0: {valid, tag[24:0], parity}
[53:27]      way 1: {valid, tag[24:0], parity}
[63:54]      written zero
===========  ============================================================================

The parity bit makes the XOR of valid, tag and parity even. Every way read by a lookup is
checked. A way with a parity error never hits, is counted in ``count_parity`` (and so in
``PARITY_ERRORS``) and becomes the victim of its set. A lookup whose line matches a good way
hits, and one without a good match takes the miss path. One line is therefore never loaded into
both ways of a set.

One LRU bit per set is kept in flops and names the victim way. It is 0 after reset. A hit makes
the other way the victim, and a parity error makes the failing way the victim (way 0 when both
fail). A fill replaces a way that is invalid or has a parity error in its fresh read, way 0 first,
and otherwise the way that the LRU bit names. The other way then becomes the victim. An upset
stored bit stays in the SRAM until a fill replaces its way, and every lookup of the set counts it
again until then.

Miss queue, fill buffer and waiters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The miss queue and the fill buffer share ``FILL_DEPTH`` entries, each holding the physical line
address, a state and a 512-bit line. The number of outstanding misses of a bank equals
``FILL_DEPTH``. A waiter list of 2 x ``FILL_DEPTH`` entries records {pipe, ray, entry}.

A lookup that misses compares its line in stage 4 with every valid entry, including one whose tag
was written in the previous cycle. With a match it merges, adding a waiter and sending no L1
request. Without a match it takes a free entry and a waiter, and the bank sends one miss
(``miss_valid``, ``miss_entry``, ``miss_line``) to the spine. The spine queues the misses of the
four banks and sends them to the L1 in rotation, with the line {``miss_line``, bank} and the
identifier {bank, entry}. The two fill beats are delivered to the named bank and written into the
entry's line.

Fill and return
~~~~~~~~~~~~~~~

Once both beats of an entry are in, the bank asks for a fill. Fills are served in the order in
which they were asked. Because the tag SRAM has no write mask and a write replaces both ways, a
fill takes two consecutive bubbles.

1. In the stage 3 of the first bubble the set is read.
2. In the stage 3 of the second bubble the set is written back from that fresh read with only
   the victim way replaced, and the LRU bit is updated.
3. In the stage 4 of the second bubble the four data SRAMs are written from the entry's line.

The bank then asks for one waiter bubble for each waiter of the entry, at most one ask a cycle.
A waiter bubble on pipe p returns the oldest asked waiter of pipe p. In its stage 5 the output
register takes the entry's line with that waiter's pipe and ray, and the node travels to the pipe
like a hit. A lookup that merges after the asks have started asks for its own bubble.

An entry is freed when its last waiter has been returned and its data write is two cycles old.
It is not freed in a cycle in which a stage-4 lookup matches it. That lookup merges into the
entry, which stays until the new waiter has been returned.

Hazards within one set
~~~~~~~~~~~~~~~~~~~~~~

* A hit reads data in the cycle after its tag read, and a fill writes data in the cycle after
  its tag write. A hit therefore never reads a way that was overwritten after its compare.
* No lookup falls between the two bubbles of a fill, and the fresh read is never stale.
* A lookup of a line whose tag was written in the previous cycle matches the miss-queue entry,
  so no line is allocated twice and no set holds one line in both ways.
* A lookup of a line that was filled and then evicted again while its entry was still live
  merges into that entry. The entry-free rule above keeps the entry for it.

Translation
-----------

The translation cache has 16 fully associative entries of {valid, page[32:0], frame[23:0]}, one
compare port for each pipe and round-robin replacement. A fault response never fills an entry.
A request that hits is presented to the scheduler in the same cycle.

A request that misses is not granted to a bank. It moves to the translation miss queue, which has
8 entries shared by the two pipes and sends one MMU request for each distinct page. A request for
a page that is already asked for joins that page's group. At most four MMU requests are
outstanding, and the responses come in request order without an identifier. A response without
fault fills a translation entry, and the requests of its group re-enter stage 1 ahead of new pipe
requests and look the page up again. A re-entered request keeps its queue entry until it leaves
stage 1, and one that misses again waits in that entry for a new MMU request.

In the cycle in which a response is taken, the group accepts no more joins, and a stage-1 request
for the same page takes the response's frame or fault directly. The exception is a response
marked by an invalidate (see Control). Such a response, with or without fault, fills no entry,
freezes nothing and is taken by no request. The requests of its group re-enter stage 1, miss
again and wait for a new MMU request, and a stage-1 request for its page is handled as a
translation miss.

Two entries of the queue are kept for requests that have not faulted, and one more is kept for
replays only. A replay may take the last free entry, and a request that misses takes an entry
only while two are free. A request that takes a fault directly in stage 1 enters the queue as a
faulted request, and takes an entry only while three are free. Faulted requests waiting for a
frozen-ray entry therefore never fill the queue, and replays always make progress.

A pipe request that misses when no entry is open to it moves to a one-entry side register of its
pipe, and the pipe's ready falls, so stage 1 stays free for re-entries and replays. The side
register never moves into the queue directly. When an entry is free, its request re-enters stage 1
and is looked up again, where the same-cycle rule covers it.

Faults and replay
-----------------

A response with fault set freezes every request of its group. Each frozen request takes an entry
of the frozen-ray table, which has 32 entries of {pipe, ray, line, slot}. Entry i owns words 2i
and 2i + 1 of the spill SRAM. A fault notice is sent to the pipe, and the pipe answers with the
ray's 512-bit stack on the spill port as two beats. A faulted request that finds no free
frozen-ray entry stays in the miss queue with its slot and is frozen when an entry frees.

``fault_resolve_valid`` with slot s marks as resolved every frozen entry and every waiting
faulted request with slot s, and also a fault response for slot s taken in the same cycle. A
frozen ray whose stack is in is replayed as if resolved once the time-out set in
``CTRL.TIMEOUT_EXP`` has passed since it was frozen (65,536 cycles or more after reset). A
needless replay only faults again.

A resolved entry with its stack written reads the two words, returns them to the pipe as a stack
and then replays the saved fetch through stage 1. An entry resolved before its stack arrives does
the same after the second beat. A faulted request resolved before it was frozen replays without
a notice and without a stack. The node of a replayed fetch always follows its stack, because the
replay enters stage 1 only after the second beat of the stack has its return cycles.

A replay keeps its frozen-ray entry until its translation succeeds, that is until the replay is
granted to a bank. A replay that misses in the translation cache takes the queue entry kept for
replays, or stays in its frozen-ray entry and tries again when none is free. A replay that faults
again, either from the MMU response or directly in stage 1 under the same-cycle rule, is frozen
again in its own entry with the new slot, its stack marked absent and a new fault notice. A
replay therefore never needs a second frozen-ray entry.

The spill SRAM has one port. A spill beat already taken is written before a stack read starts,
and ``spill_ready`` is low while the stack is read. Writes and reads never meet.

Control
-------

The APB registers (``CTRL``, ``INVALIDATE``, ``STATUS`` and the six counters) are listed in the
interface manual. ``CTRL`` and ``STATUS`` live in the ``pclk`` domain. The counters belong to the
core and count events of the ``clk`` domain while ``CTRL.COUNT_EN`` is set.

The fields of ``CTRL`` cross to ``clk`` through two-flop synchronizers. ``INVALIDATE`` and a
counter read cross as a request toggle, answered by an acknowledge toggle, and a counter value
crosses as data held stable and qualified by the acknowledge. The reset state of the core crosses
to ``pclk`` through a two-flop synchronizer and is shown as ``STATUS.CORE_RESET``, which decides
whether an access that needs the core is answered.

An invalidate clears every translation entry and marks every MMU request still outstanding. The
responses to marked requests are handled as given under Translation.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - count
     - use
     - power for IR
   * - ``u_bankN.u_tags``
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 4
     - tags with parity
     - 2 mW
   * - ``u_bankN.u_data0`` to ``u_data3``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 16
     - node data
     - 6 mW
   * - ``u_spill``
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1
     - frozen-ray stacks
     - 4 mW

Each SRAM is instantiated through a wrapper (``rtm_sram_tag``, ``rtm_sram_data``,
``rtm_sram_spill``) and simulated with a behavioural model of the project's own, because the
kit's 256 x 128 model ORs writes and the other two ship none. The read output is undefined after
a write or an idle cycle. All pins are on the west edge on M4. Because the Liberty views are
typical only, sign-off derates the SRAMs by 10%, and every figure below that rests on them is an
estimate.

Clocks
------

=========  ==========  ======================  ==========================================
clock      period      mode                    reaches
=========  ==========  ======================  ==========================================
``clk``    943 ps      ``func``                every register of the core, the banks, the SRAMs
``pclk``   5 ns        ``func``                the APB registers and their synchronizers
both       10 ns       ``shift``               every scan chain
=========  ==========  ======================  ==========================================

Insertion delay is the late arrival at SS with the sign-off derate, and skew is the spread of
arrivals after common-path credit, both measured at every flop and SRAM clock pin through both
levels. The derated arrival must stay within 595 ps, which puts the nominal arrival below
595 / 1.05 = 567 ps, and 565 ps is taken as the upper bound. The texture unit and the L1 on the
same clock tap are clocked at 595 ps, so the registers on the ports are placed at the late end
of the window, from 545 to 565 ps nominal (572 to 593 ps derated).

The clock reaches the banks through a trunk of placed buffers on the centre line of the spine:
from ``clk`` on the north edge to the die centre, to the mid-height of each bank pair, then east
and west to the four bank clock pins. The trunk takes about 240 ps and the tree inside a bank
290 +/- 20 ps, and bank sinks arrive at 510 to 550 ps. The nominal window is thus 510 to 565 ps,
55 ps wide. With the part of the trunk down to the die centre (estimated at 120 ps) shared by
every sink, OCV adds at most 5% of the 445 ps unshared path of the latest sink and 5% of the
390 ps unshared path of the earliest. The skew is then estimated at 55 + 42 = 97 ps, within the
100 ps limit.

Spine registers that exchange data with a bank are clocked from that bank's branch of the trunk
and balanced to the bank's port registers within 15 ps at SS. OCV then acts only after the
branch point, and hold at the bank ports needs about one hold cell a bit (see Budgets).
``pclk`` has its own small tree and no insertion target.

Resets
------

Each reset is synchronized in its own domain by two flops (``rtm_reset_sync``) and acts
synchronously, because the ASAP7 scan flops have no asynchronous reset. Assertion and release
both take two clock edges. Each bank receives the synchronized core reset from a spine register
of its own and registers it once more. A bank therefore enters and leaves reset two cycles after
the logic of the top. Nothing passes between the levels in those two cycles, because the valid
outputs of a bank in reset are low and the spine logic in reset ignores its inputs.

No port accepts a transfer while the logic behind it is in reset. Ports with a ready hold it
low, and inputs without one (MMU responses, fills, resolutions and credits) are ignored. After
the core reset, each bank writes all 128 tag sets invalid, one a cycle, and then raises
``init_done``. The request and spill ports stay not ready until every bank has done so.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

A core reset (``rst_n``) alone clears every ``clk`` register: translation entries, the
translation miss queue and the side registers, the frozen-ray table, the miss queues and fill
buffers, the LRU bits, the pipe credits (to zero), the bank credits (to their reset values), the
counters and the invalidate in progress. The tags are cleared by the sweep. The spill SRAM keeps
its contents, which no frozen entry refers to any more. The pipes and the L1, MMU and
fault-buffer logic that faces the block are reset with it, so no transfer begun before the reset
is completed after it. In the ``pclk`` domain, ``CTRL`` keeps its value and takes effect again
when the core leaves reset. ``STATUS.CORE_RESET`` is set while the core is in reset as seen in
``pclk``, and an access waiting for the core then completes with ``pslverr``.

An APB reset (``presetn``) alone clears the ``pclk`` registers. ``CTRL`` returns to
0x0000_1003 and ``STATUS.SPILL_ERROR`` is cleared. ``STATUS.CORE_RESET`` and
``STATUS.INV_PENDING`` show the state of the core and are not changed. The core and its traffic
continue, and the core takes the reset value of ``CTRL`` through its synchronizers. An access in
progress is abandoned with the APB transfer, so an invalidate whose write had not completed may
be done or lost, and a counter read in flight is dropped. An invalidate that the core has taken
is completed.

The request and acknowledge toggles are realigned during each reset in a handshake. The domain in
reset is seen by the other domain through two flops, and the domain in reset sees that in turn
through two flops of its own. Neither reset therefore starts an invalidate or a counter read in
the other domain.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

=============  ==================  ==========================================================
reset          minimum length      set by
=============  ==================  ==========================================================
``rst_n``      32 ``clk`` cycles   the handshake through ``pclk`` (about 16 cycles)
``presetn``    4 ``pclk`` cycles   the handshake through ``clk`` (3 cycles)
=============  ==================  ==========================================================

Within the ``clk`` domain, a synchronous reset clears every register on one edge, and the two
synchronizer flops, the spine register and the bank register pass on a reset of one cycle or
more. No pipeline has to drain. The length of each reset is set by the handshake, which must end
while the reset lasts.

For ``rst_n``, the core's synchronizer takes 2 ``clk`` cycles. The ``pclk`` synchronizer sees the
core in reset within two ``pclk`` cycles (10 ns, 10.6 ``clk`` cycles) and ends any access waiting
for the core. The core sees that through its own two flops and realigns its toggles on the next
edge, within 3 ``clk`` cycles. That gives about 16 cycles, and 32 cycles leaves the same again as
margin.

For ``presetn``, the core sees the APB reset through two ``clk`` flops within 2 ns, before the next
``pclk`` edge. The ``pclk`` domain sees that through two flops on the first two edges of the reset
and realigns its toggles on the third. The fourth cycle is margin.

After ``rst_n`` is released, the core leaves reset two cycles later, the banks two cycles after
that, and the tag sweep takes 128 cycles. The request ports (with ``CTRL.PORT_EN`` set) and the
spill port become ready between 128 and 144 cycles after the release.

Scan
----

Scan is full. Every flop is replaced after floorplanning by a scan flop (``SDFH``). It has only an
inverted output, and the chains invert. Chains are stitched by location after global placement.

==========  ==================================================  ==========
chains      contents                                            clock
==========  ==================================================  ==========
0 to 15     four in each bank (bank k has 4k to 4k + 3)         ``clk``
16 to 19    the top's core registers                            ``clk``
20          the APB registers and the ``pclk`` synchronizers    ``pclk``
==========  ==================================================  ==========

``scan_en`` drives the test enable of every clock gate. A lockup latch is placed where a chain
passes between levels or between clock trees, and no chain ends on the first stage of a
synchronizer. Clock gates are instantiated in the RTL through ``rtm_clock_gate`` on the wide
register groups: fill-buffer lines, translation entries, frozen-ray entries, and the output,
spine and return registers.

Floorplan
---------

===========  ===============  ===========================================================
region       size (um)        place
===========  ===============  ===========================================================
top          359.4 x 276.4    1.30 wide for 1 tall
bank         129.7 x 133.2    ``u_bank0`` south-west (MY), ``u_bank1`` south-east (R0),
                              ``u_bank2`` north-west (MY), ``u_bank3`` north-east (R0)
spine        100 x 276.4      between the bank pairs
channel      10               between the north and the south bank of each side
===========  ===============  ===========================================================

Sizes
~~~~~

A bank holds about 20,000 cells, about 3,000 um2, and 5,980 um2 of SRAM (four data SRAMs of
1,404.5 um2 and a tag SRAM of 361.2 um2). At 52% utilization this needs 8,980 / 0.52 =
17,270 um2. The top is two banks wide plus the spine and two banks tall plus the channel, with a
width of 1.3 times its height:

* width W = 2w + 100 and height H = 2h + 10,
* W = 1.3 H, so w = 1.3 h - 43.5,
* w h = 17,270, so h = 133.2 um and w = 129.7 um.

The top is then 359.4 x 276.4 um. These sizes are recomputed after the first synthesis from the
cell area that it reports.

The spine width is set by the south edge, which carries the pipe, return, spill and scan ports,
950 in all (104 request, 536 return, 267 spill and 43 scan). On every third track of M5
(0.144 um) and M7 (0.192 um), 100 um gives 694 + 520 = 1,214 places, about 28% more than
needed. The north edge carries 468 ports. Each bank has 884 pins on its spine edge of 133.2 um,
on M4 and M6.

Arrangement
~~~~~~~~~~~

The top's ports lie within the spine's width, on M5 and M7: pipe, return, spill and scan ports
on the south edge, and L1, MMU, fault, APB, clock and reset ports on the north edge. Within the
spine, from south to north, are the port and return registers at the south edge, the spill SRAM
and the frozen-ray table in the south third, translation and the scheduler in the centre, each
bank's spine registers beside that bank's pins, and the L1 and MMU interfaces, fill distribution
and APB registers toward the north edge.

In the bank (R0 view), the four data SRAMs stand in a row against the east edge, flush with the
north edge, with their pins facing west and a pin channel of about 8 um in front of each. The row
takes 4 x (16.72 + 8) = 98.9 um of the width and 84.0 um of the height. The tag SRAM stands near
the north edge west of the row, so that the tag compare lies between the tag outputs and the
address pins of the data SRAMs at their north ends. The pin channels hold only pin escapes and
the hold cells of the SRAM inputs. The fill buffer lies in the 49.2 um strip south of the row,
nearest the write-data pins, and the lookup pipeline and output register lie along the spine
edge.

Power grid
~~~~~~~~~~

The bank grid has M1 rails, M5 and M6 straps, and M5 straps over the M4 pins of the SRAMs. Its
supply pins are on M6. The top adds M7 straps over the whole die, joined to the banks' M6 pins,
and its supply pins are on M7. Top-level IR analysis feeds the grid where the chip's M8 straps
cross the top's M7 straps, at the pitch given in the integration notes.

Budgets
-------

Timing is closed at SS with hold at SS and FF, 5% OCV on cells and nets, 10% on the SRAMs, and
30 ps setup and 8 ps hold uncertainty.

Ports
~~~~~

=================  ================  ====================  =======================
interface          delay outside     left inside (setup)   edge
=================  ================  ====================  =======================
pipe requests      330 ps            583 ps                south
returns            330 ps            583 ps                south
spill              330 ps            583 ps                south
L1                 420 ps            493 ps                north
MMU                470 ps            443 ps                north
fault resolution   515 ps            398 ps                north
APB                2.5 ns            2.47 ns               north
=================  ================  ====================  =======================

The time left inside is the period less the outside delay and the 30 ps setup uncertainty.

Banks
~~~~~

The first bank budgets give bank inputs 40% of the period outside the bank (377 ps) and bank
outputs 60% outside (566 ps). Every bank output therefore comes straight from a register, and
every bank input is registered near the boundary. They are rebudgeted once from flat timing.

The minimum delays at the bank ports allow for the 15 ps balance between a bank's port registers
and its spine registers, the 8 ps hold uncertainty, and about 15 ps of OCV (5% of the 290 ps bank
tree), about 38 ps in all. Against a clock-to-output of about 28 ps at FF, about 10 ps must be
added, about one hold cell on each of the 873 signal bits at the boundary. These cells are
counted in the bank's size.

Paths to watch are the tag SRAM read (about 240 ps with derate, an estimate) through parity,
compare and way select to the address pins of four data SRAMs, a far bank's spine register to the
south return register (about 250 um), the lane register through the translation compare to
admission, and fill data from the north edge to the south banks.

Area, Vt and IR drop
~~~~~~~~~~~~~~~~~~~~

====================  ===================================================================
item                  budget
====================  ===================================================================
bank cells            20,000 placed at ``FILL_DEPTH`` 4, hold cells at its ports included
top cells             18,000
whole block           98,000 cells and 21 SRAMs as placed
utilization           52% of each bank's core, counting cells, taps and SRAMs
Vt                    SLVT at most 32% of cells, flops and clock buffers in LVT
static IR drop        2.5% per rail, 1.0% inside a bank and 1.5% at the top
SRAM power for IR     6 mW per 256 x 128, 2 mW per 128 x 64 and 4 mW for the 64 x 256
====================  ===================================================================

The IR limit is shared out between the levels because a bank is fed through the top's grid and
the two drops add. At 0.63 V, 1.0% is 6.3 mV and 1.5% is 9.5 mV. The SRAMs alone draw 26 mW
in each bank and 108 mW in the block, 171 mA at 0.63 V. The IR figures rest on the SRAM power
above and are estimates.

Verification
------------

The self-checking testbench (``tb/rtm_tb.sv``) drives the block through its ports with models of
the pipes, the L1, the MMU, the fault buffer and an APB master, and checks every return against a
reference model. Its runs are named hits, workload, misses, xlate, faults, apb and resets. The
hits run prints ``FIGURE hit_latency_max`` and ``FIGURE hit_latency_min`` over uncontended hits
in all four banks, and the workload run prints ``FIGURE hit_nodes_per_cycle``. The limits hold
these to at most 8, a spread of zero and at least 0.8.

Two Murphi models, run by ``make model`` outside CI, check the protocol before the RTL: the
freeze model covers the messages of freeze, spill, resolution and replay, and the bank model the
bank pipeline cycle by cycle with its tags, miss queue and fill buffer. What each leaves out is
given in ``model_checking.rst``. Their findings are recorded in the design review table
(``design_review.rst``).
