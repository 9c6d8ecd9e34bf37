Paaliaq-RTM specification
=========================

Paaliaq-RTM is the node-fetch port of the ray unit. Two traversal pipes send node fetches, each
a 43-bit virtual line address and a 7-bit ray identifier. The block translates the address
through a small translation cache, looks the line up in one of four node-cache banks and returns
the 64-byte node to the pipe as two 256-bit beats. Bank misses are merged onto one L1 port.
When a translation faults, the ray is frozen and its traversal stack is parked in a spill SRAM
until the fault buffer reports the fault resolved, after which the stack is returned and the
fetch is replayed. Other rays proceed while at most 38 fetches wait on faults.

The block is built in ASAP7 for a 943 ps clock at SS, 0.63 V and 100 C. The chip holds 84
copies, one for each streaming multiprocessor. What is seen at the ports and in the registers is
given in the interface manual (Paaliaq-RTM interface).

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
(``rtm_return``), the L1 interface (``rtm_l1``), the APB registers (``rtm_apb``), their
crossing (``rtm_cdc_control``) and the counters (``rtm_counters``).

=================  ==========================================================================
item               names
=================  ==========================================================================
clocks             ``clk`` (943 ps) and ``pclk`` (5 ns, asynchronous to ``clk``)
modes              ``func`` and ``shift`` (both clocks at 10 ns)
resets             ``rst_n`` (core) and ``presetn`` (APB), both active low
sizing parameter   ``FILL_DEPTH``, fill-buffer lines per bank, set to 6, accepted from 2 to 6
=================  ==========================================================================

``FILL_DEPTH`` is set in the package ``rtm_pkg`` and never overridden on an instance. It moves
the bank size more than anything else, and it is set to the value whose placed bank comes
nearest to the budget of 20,000 cells. Synthesis to ASAP7 cells gave 10,553 cells (3,424 flops)
at 4 and 15,007 cells at 6. Scan, taps, repair buffers, hold cells and the clock tree come on top
of these, so only 6 approaches 20,000 once placed. The placed figures are kept in the run
records (Implementation runs).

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

The translation compare of a request starts one cycle early. The page that the lane register
will hold in the next cycle is compared with the entries that will be in force then, and the
match lines are registered with the request. Stage 1 then only selects the frame. Two compares
run side by side, one on the page at the pipe port and one on the page that the lane keeps or
takes from a re-entry, a replay or its side register. Both results are registered, together with
whether the port transfer took place, and that bit selects between them in stage 1. The pipe's
``valid``, which arrives late from the south edge, therefore ends at a single register.

Admission
---------

Stage 1 is the only place where a request waits. A request that is not granted stays in its lane
register and tries again in the next cycle, and the pipe's ``ready`` stays low meanwhile. In
every cycle the scheduler grants each bank at most one request, in this order of priority:

1. The two bubbles of a fill. A fill asked for on ``ask_fill`` in cycle a is granted its first
   bubble in cycle a + 2 and its second in a + 3, or later when earlier fills of that bank are
   still pending. In every cycle in which the bank has a fill pending, no lookup or waiter
   bubble is granted to it. Fill bubbles reserve no return slot and no credit.
2. A lookup from a pipe. When lookups from both pipes can be granted to one bank, one of them
   goes first. The priority alternates between the pipes from one such collision to the next,
   starting with pipe 0 after reset.
3. A waiter bubble, in a return slot that no lookup took. A pipe that is granted a lookup in a
   cycle is granted nothing else in that cycle.

A lookup from pipe p to bank b is granted only when all of the following hold:

* pipe p has at least two free credits,
* the return slot of pipe p is free, which it is unless pipe p was granted a two-beat return in
  the previous cycle,
* bank b has a miss-queue credit and a waiter credit and no fill pending,
* no return of pipe p has waited 8 cycles, and no waiter bubble of bank b has waited 8 cycles.

A grant in cycle g makes these reservations:

* the bank output register in cycle g + 4,
* the return bus of the pipe in port cycles g + 7 and g + 8 (g + 7 only for a fault notice),
* two credits of the pipe (one for a fault notice),
* for a lookup, one miss-queue credit and one waiter credit of the bank.

Waiter bubbles and side returns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank asks for a fill as two consecutive bubbles (``ask_fill``) and for a waiter return as one
bubble on a named pipe (``ask_waiter``, ``ask_pipe``). The scheduler registers the asks and
counts them for each bank and pipe. Stack returns and fault notices are side returns, asked for
by the frozen-ray table, at most one for each pipe at a time.

Each bank offers the waiter of one pipe at a time. When both pipes have waiters at a bank, the
bank offers the pipe that alone has two free credits and a free return slot, then the pipe whose
waiter has waited 8 cycles, and otherwise the pipes in turn. An offered waiter can be granted
only in a cycle in which its bank has no lookup and no fill. Each pipe then chooses among five
sources, the waiters offered by the four banks and its own side return, in round robin, starting
from the source after the one last granted. A waiter bubble and a stack return need two free
credits and a free return slot, and a fault notice needs one credit and a free return slot.

Each waiter count of a bank and pipe, and each side return, has an age, which counts the cycles
since it became pending or was last granted. At 8 it is late. A late one holds every lookup of its
pipe, and the pipe's ``ready`` falls until the grant. A late waiter also holds the lookups to its
bank from both pipes. A pipe issuing at full rate therefore cannot starve its returns.

Credits
~~~~~~~

The scheduler keeps a credit count for each pipe, zero after reset. A credit pulse at the port
passes the port register and the counter, so it can be used two cycles later. A lookup that
misses in its bank returns no node in its slot. The scheduler keeps a six-stage record of the
lookups granted for each pipe, and when no spine register holds a node for that pipe six cycles
after a lookup's grant, the two credits of that lookup are given back and can be used from the
next cycle.

The scheduler also keeps two credit counts for each bank. They guarantee that every lookup that
reaches stage 4 finds a free miss-queue entry and a free waiter at any ``FILL_DEPTH`` from 2 to
6, which is why no bank needs a stop signal.

===============  ==================  ========================================================
credit           value at reset      given back by the bank
===============  ==================  ========================================================
miss-queue       ``FILL_DEPTH``      when a lookup hits, when a lookup merges into an entry,
                                     and when an entry is released
waiter           2 x ``FILL_DEPTH``  when a lookup hits and when a waiter bubble returns a
                                     waiter
===============  ==================  ========================================================

The bank reports the credits given back in each cycle on ``credit_entry`` (0 to 2) and
``credit_waiter`` (0 or 1), from its own registers. They go straight into the scheduler's
counts without a spine register, because an extra cycle of credit latency lowered the hit rate
at ``FILL_DEPTH`` 2 to 0.733 node per cycle.

Rate and credit
~~~~~~~~~~~~~~~

The hit rate of 0.8 node per cycle holds on this stream: each pipe presents a request in every
cycle in which its ``ready`` is high, to banks drawn uniformly at random, every lookup hits, and
each pipe gives at least 11 beats of credit. At ``FILL_DEPTH`` 6 only same-bank collisions then
delay a request. Each pipe's return bus carries one beat a cycle, which bounds the rate at 0.5
node per cycle for each pipe. The rates measured on this stream are given under Verification.
At ``FILL_DEPTH`` 2 the rate of 0.8 is met only on this stream.

When both pipes present a request in the same cycle, the two name the same bank with probability
1/4. The loser is granted one cycle later and its ``ready`` rises one cycle later, so on this
stream its pipe loses one cycle. The pipes then present in alternate cycles and do not collide
again until a stall brings them back into step. A pipe that keeps to even cycles loses two
cycles at each lost collision instead, and two pipes that keep to the same even cycles go on
colliding.

The two credits of a node are taken at its grant in cycle 1. The pipe reads beats 0 and 1 in
cycles 8 and 9 and can give their credits back in cycles 9 and 10. The credits can be used again
from cycles 11 and 12, so a node holds its two beats of credit for 10 and 11 cycles. When a pipe
issuing every other cycle has a request admitted, 9 beats of its credit are in flight (4 first
beats and 5 second beats), and the request needs 2 more. Full rate therefore needs 11 beats of
credit for each pipe.

A lookup that hits gives its bank's miss-queue credit back in time for a grant five cycles after
its own. A bank takes at most one lookup a cycle, so its credits never bind at ``FILL_DEPTH`` 6.
At ``FILL_DEPTH`` 2 the bank's two miss-queue credits bind as well. A bank then takes at most two
lookups in any five cycles, and a pipe's third lookup in a row to one bank waits a cycle even
while the other pipe is idle.

Bank
----

Tags, parity and replacement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tag SRAM (128 x 64) holds one word per set. The data SRAMs (256 x 128) are addressed by
{way, set}, with the way as the high bit. Data SRAM k holds bytes 16k to 16k + 15 of the line,
and beat 0 comes from SRAMs 0 and 1.

===========  ============================================================================
bits         content
===========  ============================================================================
[26]         way 0 valid
[25:1]       way 0 tag[24:0]
[0]          way 0 parity
[53]         way 1 valid
[52:28]      way 1 tag[24:0]
[27]         way 1 parity
[63:54]      written zero
===========  ============================================================================

The parity bit is the inverted XOR of the tag, so that the XOR of the 27 bits of a valid way is
even. The word written by the reset sweep is all zero, which is an invalid way with good parity.
A way whose 27 bits have odd XOR has a parity error, whether it is valid or not.

A lookup hits in a way whose 27 bits equal {1, tag, parity} for its own tag, so a way with a
parity error never hits and a line that matches a good way hits next to a failing way. Every way
with a parity error read by a lookup is counted (``count_parity``, 0 to 2 a lookup). Reads by
fill bubbles are not counted. An upset bit stays in the SRAM until a fill replaces its way, and
every lookup of the set counts it again until then.

One LRU bit per set is kept in flops and names the victim way. The reset sweep clears it with the
tags. It is written as follows.

=======================================  ===================================================
event                                    LRU bit afterwards
=======================================  ===================================================
lookup with a parity error in way 0      0
lookup with a parity error in way 1      1, unless way 0 also has one
lookup hit in way 0, no parity error     1
lookup hit in way 1, no parity error     0
lookup that misses with no error         unchanged
fill                                     the way that the fill did not replace
=======================================  ===================================================

A fill chooses its victim from the fresh read in its first bubble. A way that is invalid or has a
parity error is taken first, way 0 before way 1, and otherwise the way that the LRU bit names.
One line is never held in both good ways of a set, because a fill happens only after a lookup
missed on every good way and no miss-queue entry held the line.

Miss queue, fill buffer and waiters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The miss queue and the fill buffer share ``FILL_DEPTH`` entries, each holding the tag, the set,
a state and a 512-bit line. The number of outstanding misses of a bank equals ``FILL_DEPTH``. A
waiter list of 2 x ``FILL_DEPTH`` slots records {pipe, ray, entry} for every lookup that missed.

A lookup that misses compares its line in stage 4 with every valid entry, including one whose tag
was written in the previous cycle. With a match it merges and takes a waiter slot of that entry,
and no L1 request is sent. Without a match it takes the lowest free entry and a waiter slot, and
the bank sends one miss (``miss_valid``, ``miss_entry``, ``miss_line``) to the spine. The
allocating lookup is itself the first waiter of its entry. The spine keeps a queue of
``FILL_DEPTH`` misses for each bank and sends them to the L1 in rotation between the banks, with
the line {``miss_line``, bank} and the identifier {bank, entry}.

Fill beats pass a register at the north edge, one beside the bank and one at the bank's input,
and are written into the entry's line. The bank relies on beat 0 coming before beat 1 for one
identifier, so the arrival of beat 1 completes the line and the bank asks for a fill.

Fill and return
~~~~~~~~~~~~~~~

Fills are served in the order in which their lines were completed. Because the tag SRAM has no
write mask and a write replaces both ways, a fill takes two consecutive bubbles. The bank takes
set and tag of a fill from its own entry and ignores those sent with the bubbles.

1. In stage 3 of the first bubble the set is read.
2. In stage 4 of the first bubble the victim is chosen, and in stage 3 of the second bubble, the
   same cycle, the set is written back from that fresh read with only the victim way replaced.
3. In stage 4 of the second bubble the four data SRAMs are written from the entry's line, and
   the LRU bit is updated.

After the data write the entry is written, and its waiter slots become ready. The bank asks for
at most one waiter bubble a cycle, for the lowest ready slot, on the slot's pipe. A waiter bubble
on pipe p returns the oldest asked waiter of pipe p in that bank. In its stage 4 the slot is
freed and the entry's line is read, and in stage 5 the output register takes that line with the
waiter's pipe and ray. The node then travels to the pipe like a hit. A lookup that merges into an
entry after its data write asks for its own bubble in the same way.

An entry is released when it has been written, has no waiter left and no stage-4 lookup matches
it in that cycle. At most one entry is released a cycle, the lowest first. A lookup that matches
the entry in the release cycle merges into it instead, and the entry stays until that waiter has
been returned. The data write of a released entry is always at least four cycles old, because its
last waiter is asked only after the data write and reaches stage 4 no earlier than four cycles
later.

Hazards within one set
~~~~~~~~~~~~~~~~~~~~~~

* A hit reads data in the cycle after its tag read, and a fill writes data in the cycle after
  its tag write. A hit therefore never reads a way that was overwritten after its compare.
* No lookup falls between the two bubbles of a fill, and the fresh read is never stale.
* A lookup of a line whose tag was written in the previous cycle matches the miss-queue entry,
  so no line is allocated twice and no set holds one line in both ways.
* A lookup of a line that was filled and then evicted again while its entry was still live
  merges into that entry. The release rule above keeps the entry for it.

Reset sweep
~~~~~~~~~~~

A bank registers the core reset once more, so it leaves reset one cycle after the spine register
that feeds it. It then writes all 128 tag words to zero and clears the LRU bits, one set a cycle,
and raises ``init_done`` 128 cycles after leaving reset.

Translation
-----------

The translation cache has 16 fully associative entries of {valid, page[32:0], frame[23:0]}, one
compare port for each pipe and round-robin replacement. The replacement pointer steps on every
fill and is cleared only by ``rst_n``, so an invalidate leaves it where it is, and an invalid
entry is not taken first. Only a response without fault that is not marked fills an entry. A
request that hits is presented to the scheduler in the same cycle.

MMU responses, resolutions and the invalidate pulse pass a boundary register. Each therefore acts
one cycle after it is at the port, and "the cycle in which a response is taken" below is that
later cycle. MMU requests leave from a register.

A request that misses is not granted to a bank. It moves to the translation miss queue, which has
8 entries shared by the two pipes and sends one MMU request for each distinct page. The lowest
waiting entry whose page has not been asked for is asked next. A request for a page that is
already asked for joins that page's group, unless the group is marked or its response is taken
in this cycle. At most four MMU requests are outstanding, and the responses come in request order
without an identifier. A response without fault fills a translation entry, and the requests of
its group re-enter stage 1 ahead of new pipe requests and look the page up again. A re-entered
request keeps its queue entry until it leaves stage 1, and one that misses again waits in that
entry for a new MMU request.

In the cycle in which a response is taken, the group accepts no more joins, and a stage-1 request
for the same page takes the response's frame or fault directly. The exception is a marked
response (see Control). It fills no entry, freezes nothing and is taken by no request. The
requests of its group re-enter stage 1, miss and wait for a new MMU request, and a stage-1
request for its page is handled as a translation miss.

Queue admission
~~~~~~~~~~~~~~~

Pipe 0 takes the lowest free entry and pipe 1 the highest. Whether a stage-1 request may take
one depends on the number of free entries.

===================================================  ============================
request                                              takes an entry while free
===================================================  ============================
a replay that misses                                 1 or more
a fetch that misses                                  2 or more
a fetch that takes a fault directly in stage 1       3 or more
===================================================  ============================

A replay may therefore take the last free entry, a new miss leaves one, and a direct fault leaves
two. Pipe 1 counts one entry as taken by pipe 0 whenever pipe 0's lane is occupied and at least
two entries are free (one, if pipe 0 holds a replay), whether or not pipe 0 takes one. That keeps
the compare of one lane out of the grant of the other. A re-entered request keeps its own entry and needs none.

The plan kept two entries for requests that have not faulted. That cannot be guaranteed, because a
fault response turns the waiting requests of its group into faulted requests in their own
entries, and the rule above replaces it. Deadlock freedom rests on two facts: a replay never waits
for a frozen-ray entry, because it keeps its own, and a resolution releases faulted requests that
are still in the queue. The freeze model shows that faulted groups can hold every entry open to
misses, which keeps new misses in the side registers. Once the frozen-ray table is full as well,
which is when more than 38 fetches wait on faults, this stops them until a slot is resolved
(Paaliaq-RTM interface, Ordering and collisions). The model also shows that the entry left for
replays is not needed for deadlock freedom under the fault-buffer rule. It keeps replays moving
while resolution is slow (Model checking, Decisions).

A pipe request that misses when no entry is open to it moves to a one-entry side register of its
pipe, and the pipe's ``ready`` falls, so stage 1 stays free for re-entries and replays. The side
register never moves into the queue directly. When two entries are free and the lane is empty,
its request re-enters stage 1 and is looked up again, where the same-cycle rule covers it. A pipe
request that takes a fault directly and finds fewer than three free entries moves to the side
register in the same way, or stays in stage 1, and is handled as a translation miss from then on.
Its new MMU request names the same slot while the slot is unresolved, so the fault buffer cannot
resolve the slot before that request's fault arrives.

A lane loads, in this order, a pipe transfer, a re-entry, a replay and its side register. The
pipe's ``ready`` is low while the lane is occupied, while the side register is occupied, while a
re-entry or a replay of that pipe waits, while a late return holds the pipe, and while
``CTRL.PORT_EN`` is clear. A pipe transfer is therefore taken only when nothing else waits.

Faults and replay
-----------------

Freezing
~~~~~~~~

A response with fault set freezes every request of its group. Faulted requests move from the
queue to the frozen-ray table one a cycle, lowest queue entry first, each into the lowest free
frozen-ray entry. The table has 32 entries of {pipe, ray, line, slot} with their state. Entry i
owns words 2i and 2i + 1 of the spill SRAM. A request taken from the queue in cycle t is written
into its entry in cycle t + 1 and is frozen from cycle t + 2, which is when its notice can be
asked and its time-out starts. The table reports room from a register. There is room in a cycle
when an entry is free and is not being written in that cycle. A faulted request that is not a
replay leaves the queue only while there is room, and otherwise stays in the queue with its slot
until an entry frees. Every freeze, including a refreeze of a replay, is counted in ``FAULTS``.

Each pipe has one side return asked at a time, and a stack return goes before a fault notice. The
notice asked next is for the lowest frozen entry of that pipe whose notice has not been asked. The
pipe answers a notice with the ray's 512-bit stack on the spill port as two beats.

Spill port
~~~~~~~~~~

A spill beat taken at the port is registered and written into the spill SRAM in the next cycle,
at word 2i for beat 0 and 2i + 1 for beat 1 of entry i. It is written only when entry i is frozen
for that pipe and ray, its notice has been asked and the beat is the one that the entry expects,
as the interface manual gives (Spill). Any other beat is dropped, and ``spill_error`` pulses two
cycles after its transfer, which sets ``STATUS.SPILL_ERROR``.

The spill SRAM has one port. For a stack return granted in cycle g, the two words are read in
cycles g + 4 and g + 5. ``spill_ready`` is low in cycles g + 3 and g + 4, so a beat taken in cycle
g + 2 is written in g + 3, before the reads, and no write meets them. ``spill_ready`` is also low
in reset and until every bank has raised ``init_done``.

Resolution and time-out
~~~~~~~~~~~~~~~~~~~~~~~

``fault_resolve_valid`` with slot s marks every frozen entry with slot s as resolved, including
an entry that is being written in that cycle. It also releases every faulted request with slot s
still in the miss queue, and a fault response for slot s taken in the same cycle, whose requests
are resolved as soon as the response is applied. A faulted request resolved before it was frozen
re-enters stage 1 as an ordinary fetch, with no notice and no stack, and is not counted in
``REPLAYS``.

A frozen ray whose stack is in is also replayed after a time-out. A prescaler divides ``clk`` by
2^e, where e is ``CTRL.TIMEOUT_EXP``, and each frozen entry counts two of its ticks from the cycle
in which it is frozen. The ray is treated as resolved once both ticks have passed, which is
between 2^e + 1 and 2^(e + 1) cycles after it is frozen (65,537 to 131,072 at the reset value 16),
and its stack return follows once both beats of its stack are in. A change of e applies at once to rays already frozen.
A needless replay only faults again.

Stack return and replay
~~~~~~~~~~~~~~~~~~~~~~~

Stack returns and replays go one ray at a time. A frozen entry is ready once both beats of its
stack are in and it is resolved or timed out. The choice among ready entries is registered. An
entry therefore asks for a two-beat stack return on its pipe from the cycle after it becomes
ready, and the lowest entry that was ready in the previous cycle is chosen. The grant in cycle g
is counted in ``REPLAYS``. The stack leaves the frozen-ray table in cycle g + 6, in the slot of a
bank's spine register, and reaches the port in cycles g + 7 and g + 8.

From cycle g + 1 the replay of the saved fetch is offered to the lane of its pipe, which takes it
when empty and no re-entry waits. The replay's grant is therefore in cycle g + 2 or later, and the
node of a replayed fetch always follows its stack. The next stack return starts once the replay
has been granted to a bank, has taken a queue entry or has faulted again in stage 1.

A replay keeps its frozen-ray entry until it is granted to a bank. An entry whose replay is
granted to a bank in cycle r is free from cycle r + 2, and a freeze can take it from then. A
replay that misses in the translation cache takes a queue entry under the admission rule above, or
leaves stage 1 and is offered again. In the queue it waits and re-enters like any miss. A replay
that faults again, from its MMU response or directly in stage 1 under the same-cycle rule, is
frozen again in its own entry with the new slot, its stack marked absent and a new fault notice.
A replay that faults directly in stage 1 in cycle t is written in cycle t + 1 and is frozen from
cycle t + 2, as a request taken from the queue is. A replay therefore never needs a second
frozen-ray entry.

Control
-------

The APB registers (``CTRL``, ``INVALIDATE``, ``STATUS`` and the six counters) are listed in the
interface manual. ``CTRL`` and ``STATUS`` live in the ``pclk`` domain. The counters belong to the
core and count events of the ``clk`` domain while ``CTRL.COUNT_EN`` is set.

Crossings
~~~~~~~~~

The fields of ``CTRL`` cross to ``clk`` through two-flop synchronizers. While the core is in
reset, and until the synchronized value arrives two cycles after it, the core uses ``PORT_EN``
0, ``COUNT_EN`` 0 and ``TIMEOUT_EXP`` 16. ``TIMEOUT_EXP`` is a quasi-static field of five bits
synchronized side by side, and for one cycle after a change they may mix old and new values,
which can give one extra time-out tick.

``INVALIDATE`` and a counter read cross as a request toggle, answered by an acknowledge toggle.
The core takes the request, acts on it and returns the acknowledge eight cycles later, so that the
counter value and the invalidate flag, which cross as data, have settled in ``pclk`` first. The
reset state of the core crosses to ``pclk`` through a two-flop synchronizer and is shown as
``STATUS.CORE_RESET``, which decides whether an access that needs the core is answered. A spill
error crosses as a toggle that holds each value for eight cycles, longer than a ``pclk`` period,
so that two errors in quick succession cannot flip it back before ``pclk`` has sampled it.

Invalidate
~~~~~~~~~~

The core takes an invalidate as a one-cycle pulse in cycle c. In cycle c + 1 the pulse has passed
the front's boundary register. At the end of that cycle every translation entry is cleared and
every MMU request outstanding is marked, including one loaded in that cycle, and a response taken
in that cycle is treated as marked. The invalidate is done in cycle c + 2, and the APB write
completes after the acknowledge, so every invalidate is done by the time its write completes. A
second invalidate request waits in the core while one is not done.

Counters
~~~~~~~~

The six counters take their events from the front (translation misses, freezes and stack
returns, each 0 to 3 a cycle) and from the banks (hits, misses and parity errors). The front
registers its events once, and a bank registers them after stage 4 and the counters once more
beside the bank. Which events count, and when, is given in the interface manual (APB).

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
   * - ``u_front.u_freeze.u_spill``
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

Insertion delay is the late arrival at SS with the sign-off derate, measured at every flop and
SRAM clock pin through both levels. Skew is measured between every pair of sinks a and b as the
late arrival at a less the early arrival at b, less the common-path credit at the pin where their
paths divide. The late arrival is 1.05 times the nominal one. The early arrival lies further
below nominal than the 0.95 derate, because the early analysis loads every driver with the low
end of each input pin's capacitance range in the kit's Liberty (1.72 against 2.26 fF on a
BUFx12f), so every early delay and slew is smaller, and the smaller slews shorten the next stage
again. Below the divide the early and late arrivals therefore differ by a fraction g of the
nominal latency, not by 0.10. A latest sink at L\ :sub:`a`, an earliest at L\ :sub:`b` and a
common path of C (all nominal) give

   skew = (L\ :sub:`a` - L\ :sub:`b`) + g (L\ :sub:`a` + L\ :sub:`b` - 2 C) / 2

so the skew is the nominal spread plus g times the mean latency below the last common point.
Flat timing of run 53 gives g = 0.146 at SS, 0.142 at TT and 0.139 at FF for the block's worst
pair, and 0.135 to 0.152 at SS for the pairs that divide in the stem or at the end of a leg. Of
the 0.146 at SS, 0.100 is the derate and 0.046 the early loads, about a third of which is carried
through the slews. The first plan set a window of 510 to 565 ps for the insertion limit alone,
with the paths dividing at the port: 565 ps late against 510 ps early gives about 133 ps at SS
before any credit. The clock is therefore built as one structure through both levels to the
budget below.

Budget
~~~~~~

=============================================  ======================  ===========================
part                                            nominal at SS           spread it may use
=============================================  ======================  ===========================
stem: ``clk`` to the die centre, buffered       about 190 ps            none, shared by every sink
leg: die centre to the end of each leg          about 40 ps             5 ps between the legs
pin driver: end of leg to the bank clock pin    about 70 ps             5 ps between the copies
bank tree: bank clock pin to every bank sink    about 230 ps            30 ps
top trees: end of leg to every top sink         to the bank sinks       30 ps
every sink                                      510 to 550 ps           40 ps
=============================================  ======================  ===========================

The window is set on the clock-tree stage's estimate. The latest sink at 550 ps gives
1.05 x 550 = 577.5 ps of insertion, which leaves 17.5 ps under the 595 ps limit for what routing
adds (the routed bank tree of run 45 read up to 25 ps later than its estimate on single branches,
and the trunk about 10 ps earlier). The worst pair, 550 ps against 510 ps with paths dividing
below a 190 ps stem, gives 40 + 0.152 x 340 = 92 ps of skew at SS, 8 ps inside the 100 ps limit,
where 0.152 is the largest g of the pairs that divide in the stem or at the end of a leg. The
binding quantity is the latency below the divide, here at most 360 ps, which costs g of itself in
skew. For a nominal spread S of the whole block the latency below the divide may be at most
(100 - S) / 0.152 at SS, which is 395 ps for the window's 40 ps and 343 ps for a spread of
47.8 ps, the bank's own routed spread in run 53. The 8 ps left at the tree stage do not cover
what routing adds to the spread (run 53's bank tree spread 26 ps on the estimate and 47.8 ps
routed), so skew is judged on routed, extracted arrivals: at the window's 340 ps below the divide
the routed spread of the whole block may be at most 100 - 0.152 x 340 = 48 ps. Delay that the
window needs beyond the natural trunk goes into the
stem, where the credit cancels its early and late difference at every corner; it still counts in
full towards insertion.

As built in run 53, the sinks lie at 517.3 to 567.7 ps at the tree stage, and the routed bank tree
spreads 47.8 ps against its share of 30 ps. In flat timing at SS the bank sinks of the four copies
lie 307 to 362 ps (nominal) below ``clk_trunk_3``, where their paths divide, and spread 55.1 ps
among them. Their worst pair (latest in ``u_bank1``, earliest in ``u_bank3``) has g = 0.141, so
the four banks alone reach 102.4 ps of skew at SS (55.1 + 0.141 x 335), and the whole block
114.8 ps (66.1 ps of spread and a mean of 334 ps below the divide, g = 0.146), while insertion
(583.0 ps) and skew at TT and FF meet their limits (Implementation runs, Tenth pass). With the
derates alone the same sinks would give 88.5 and 99.5 ps. At the largest g the banks meet 100 ps
at SS only with at most (100 - 55.1) / 0.152 = 295 ps below the divide, 40 ps less than now, or
with their spread cut to 100 - 0.152 x 335 = 49 ps, and the whole block only with its spread cut
from 66.1 to 100 - 0.152 x 334 = 49 ps. Every bank pin driver carries one BUFx2 (27.9 ps nominal
at SS) and every tap three to six delay cells below ``clk_trunk_3``. Delay that every branch
shares belongs in the stem by the rule above, and one cell moved there from each branch would
bring the banks alone to 55.1 + 0.141 x 308 = 98.5 ps with insertion unchanged. In run 55 the bank's
leaves are balanced again on extracted arrivals after routing (Structure), the bank sinks of the
four copies lie within 30.3 ps of each other (530.4 to 560.7 ps late at SS), and the block's
skew at SS is 111.1 ps, set by the top's spine registers of bank 3 (578.2 ps late) against its
fill registers (512.7 ps), with insertion at 578.2 ps (Implementation runs, Eleventh pass). From
run 58 on the top's leaves are balanced after routing too. Routing brings the bank pins about
19 ps earlier than the tree stage's estimate and the top's leaves about 12 ps earlier on average,
so the top's latest leaves come out above the banks' latest sinks (by 32 ps in run 58). On run
55's routed top the balance left 87.9 ps of skew at SS (trial 56e); in run 58 the guard kept the
south core tree late for setup paths from the north core tree, and the block's skew at SS is
105.0 ps, between the top's ``side_ret_ray[6]`` (573.5 ps late) and a fill-buffer register of
``u_bank3`` (514.9 ps), with 78.3 ps at TT and 67.9 ps at FF (Implementation runs, Twelfth
pass). In run 60 the routed balance brought the top's sinks from 490.6 to 580.3 ps
nominal to 497.4 to 548.2 ps after its guard, and the block's skew at SS is 99.8 ps, between the
top's ``pipe1_ret_ray[2]`` (575.6 ps late) and ``u_bank3/data_address[1]``, with 81.3 ps at TT and
85.5 ps at FF (Implementation runs, Thirteenth pass). Run 62, the same clock after the top's ECO
stage, gives 99.9 ps at SS, 82.9 ps at TT and 87.0 ps at FF (Fourteenth pass).

At TT and FF every cell delay is shorter (1.89 times at SS against FF) while the wires are the
same, so two sinks balanced at SS drift apart at FF when their paths hold different shares of
cell and wire delay: 16 ps for a difference of 0.1 in the cell share. Taps and gate branches are
therefore balanced with buffered wire and clock buffers of the tree's own sizes where they can
be, and insertion, spread and skew are reported at SS, TT and FF, not only at SS. The texture
unit and the L1 on the same clock tap are clocked at 595 ps at SS, after every register of the
block, and every port budget on ``clk`` counts from their clock, so the block's inputs lose
and its outputs must hold for the difference (Budgets, Ports).

Structure
~~~~~~~~~

The stem is a chain of placed buffers (BUFx16f) from ``clk`` on the north edge down the spine's
centre line to the die centre. There it divides into a north and a south leg, each ending at the
mid-height of its bank pair. At the end of each leg, at the same depth, stand the drivers of the
two bank clock pins (BUFx24), a tap for each bank's spine registers and a tap for the top's own
registers of that half. Stem, legs and bank pin nets are placed by script and carry a non-default
rule of twice the spacing, so that their routed delay follows the estimate. The rule widens the
wire on M6 and M7 only, because M4's width rules (M4.W.3, M4.AUX.3) forbid a doubled wire, and
to five times the minimum width (160 nm), the first wider width in the layers' width table,
because M6.W.3 and M7.W.3 forbid an even multiple where a wire ends (a short stub of double
width broke M6.W.3 in run 51). The
spill SRAM's clock comes from a leaf buffer of its own beside the SRAM, fed from the input of the
nearest leaf of its core tree.

Below every tap and inside the bank the tree builder makes the trees, and clock gates are leaf
drivers at both levels. A clock gate whose group holds more than 16 registers, or spreads wider
than 20 um, is cloned, one clone for each near-equal patch cut by location, and each clone is an
ICGx5 at its patch's centre that drives its patch with no tree below it. In the bank a patch
never spans a data SRAM. The SRAMs block M1 to M4, so a horizontal clock wire across one must
climb to M6 or go round it, and in run 50 the gated patches that straddled a data SRAM routed up
to 40 ps later than their estimate. Every clone shares the gate's clock, enable and scan enable
nets, and the equivalence check proves clock gates as enables. The builder makes its tree on the
clock net alone (the tap nets at the top), with the gate clones among its sinks. A tree below
each gate, as built up to run 51 in the bank, let the builder's level balance put up to four
delay buffers on single branches. With the patches cut at the SRAM columns (trial 50c) the
bank's leaves then spread over 78 ps at the tree stage, against 54 ps without trees below the
gates (run 52).
The builder adds no dummy loads, since a dummy load held its leaf driver at the branch point,
away from the registers. In the bank, the upper levels of the tree are moved where each of their
wires, and the one that feeds them, runs clear of the SRAMs, and the remaining offsets are taken
up by delay cells ahead of every leaf driver, gate clone and SRAM clock buffer, which bring each
leaf's mean to that of the latest leaf. At the top, delay cells ahead of each tap bring its tree
to the bank sinks, and the leaves of each tap's tree are brought to within 20 ps of its late end.
The leaf balance inserts the delay cells of all leaves at once, and a step that it measured low
can leave a leaf one cell late. A leaf that ends more than half a step after its target gives
its last delay cells back, and a leaf that is still that late with none to give back hangs from
its driver's input, one buffer higher, and is balanced again. In run 52 such a leaf of bank 1's
tap, one cell late, carried the die's latest sinks (568.1 ps at the tree stage, 598.8 ps flat).
With both corrections the latest sink of run 53 is 583.0 ps flat.

Routing moves the bank's leaves apart where the estimate misses the upper tree: in run 53 the root
net and the branch into the pin channel between ``u_data0`` and ``u_data1`` routed 16 ps later
than estimated on the latest leaves, while every leaf net routed within 1 ps of its estimate, and
the bank's spread went from 25.0 ps at the tree stage to 47.9 ps routed. After detailed routing
the bank's leaves are therefore balanced again on extracted arrivals at SS
(``flow/clock_routed.tcl``). A leaf above a window of 16 ps, whose top is the latest leaf with its
whole chain in SLVT, takes its cells to SLVT (about 5 ps faster each at SS), the cell above it
first, and a leaf below the window takes its cells to RVT (6 to 10 ps slower) only where nothing
else serves. A leaf that clocks a register driving a bank output never goes to SLVT, because the
output's minimum delay lets the bank alone see about 18 ps of hold there where flat timing at FF
has about 1 ps. Threshold-voltage swaps keep every wire, so no routing is repeated: an incremental
route after extraction failed in trials, because extraction drops the router's patches. The swaps
change cell delay, which scales with the corner, while the error that they correct is in the
wires, so they gain less at FF than at SS.
The top's ECO stage, which must add cells (Budgets, Banks), routes only the nets that it edits,
on guides of its own, with every other wire kept: it reads the parasitics that the swap session
extracted, since an extraction would reorder every wire, runs no global route, since an
incremental one rewrote the guides of untouched nets, and puts back the wires of the trunk's nets
with a non-default rule after detailed routing, which drops their tapers (Implementation runs,
Fourteenth pass).

The top's clock is balanced the same way after its detailed routing, against the routed bank's
views. Each bank clock pin stands for the bank's sinks, which lie the views' clock arrivals
behind it (227.1 to 251.6 ps nominal in run 58's bank). The four pins are brought first to within
2.5 ps of their mean where one step allows it, and then the top's own leaves into the banks'
sinks, from the earliest bank's earliest sink to the latest bank's latest. Every clock cell from a leaf up to the end of
its leg is a candidate, taken from the tap down: a cell goes one flavor faster where all the
leaves below it are late, and one slower where all are early, and the step stays where it brings
the leaves' summed distance outside the window down without raising the largest. A swap moves a
pin by 5 to 8 ps, so the pins are matched to about that step.

At both levels a guard then times setup and hold at SS and FF together, with ``scan_en`` free.
Every endpoint must keep the smaller of its slack before the stage and a margin, less 0.5 ps,
because a swap also changes the pin capacitance on its input net and moves the leaves beside it
by a few tenths of a picosecond. The margin is 2 ps for hold and 10 ps for setup, the ECO stage's
setup margin, because that stage cannot repair a path whose cells are SLVT already: in trial
56a an RVT tree buffer above the launching leaf cost ``u_front.resolve_slot[4]`` into a lane's
``staged_lookup`` 6.3 ps, from 9.1 to 2.8 ps at SS. An endpoint under its floor takes back the
swaps that moved its launching or its capturing leaf the wrong way (a launch later or a capture
earlier for setup, the other way round for hold), one cell a round from the leaf up, so that a
tap that many leaves share goes back last. Only when no such swap is left on any failing
endpoint's leaves do the swaps below the nets that their paths share go back, one level up the
tree a round. An input or output port stands for the register that its delay refers to, which
launches for an input and captures for an output. The stage writes no database and stops where
an endpoint stays under the floor. Where the sinks spread wider than the level's share at SS,
nominal (30 ps for the bank tree, 40 ps for every sink at the top, the banks' included), it
warns and goes on, because the share is a budget and flat timing judges the skew. In run 57's
bank the first form of the guard took back the neighbours' swaps in the round that also took
back one cell of a leaf driving ``init_done``, so 68 cells went back and 41.9 ps were left, and
the stage stopped the build; the present form takes back 2 cells there and leaves 24.7 ps.

Every clock net should stay, at the tree stage, within a span of 30 um between its driver and
its loads and within 40 ps of slew at SS on the estimate, which leaves room for a routed RC of
1.5 times the estimate under the 60 ps that sign-off holds at TT. The tree scripts split leaves
wider than 30 um, move leaf drivers to their registers and repeat clock wires over 100 um; the
stage's repair holds clock pins to 60 ps, and the 40 ps is not yet enforced. Run 48 had 125 nets over 60 ps at TT after
routing, all of the tree builder's making: leaves whose driver stood up to 60 um from their
registers (88 um in all) and upper levels that crossed up to 158 um of the spine with ten loads.
Most were already over 60 ps at the tree stage (Implementation runs, Seventh full pass).

Spine registers that exchange data with a bank are clocked from the tap beside that bank's pin
driver and balanced to the bank's port registers within 15 ps at SS. A register placed beyond
the bank's rows, or in the far half of the spine, is clocked from the core tree of its half
instead, since the tap's tree would reach it only with a long leaf (run 50 clocked bank 0's fill
registers, placed beside bank 1, 80 um from their tap, and they were the die's latest sinks). Their paths divide from the
bank's at the end of the leg, so the early and late difference of both clock paths below that
point takes from the hold window, on top of the balance and the 8 ps uncertainty, and FF binds
(Budgets, Banks). In run 53 the balance was not held: timed flat, 478 of the 3,492 boundary bits
of the four copies were more than 15 ps apart at SS (up to 39.7 ps) and 260 at FF (up to
35.3 ps), and the boundary kept 3.1 ps of hold at FF.
In the ``shift`` mode both clocks run at 10 ns and a chain changes clock only through a lockup
latch (Scan).
``pclk`` has its own small tree and no insertion target.

Resets
------

Each reset is synchronized in its own domain by two flops (``rtm_reset_sync``) and acts
synchronously, because the ASAP7 scan flops have no asynchronous reset. Assertion and release
both take two clock edges. Each bank receives the synchronized core reset from a spine register
of its own and registers it once more, so a bank enters and leaves reset two cycles after the
logic of the top. Nothing passes between the levels in those two cycles, because the valid
outputs of a bank in reset are low and the spine logic in reset ignores its inputs.

No port accepts a transfer while the logic behind it is in reset. Ports with a ready hold it
low, and inputs without one (MMU responses, fills, resolutions and credits) are ignored. The
request and spill ports stay not ready until every bank has finished its tag sweep.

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
``pclk``. An access that needs the core then completes at once with ``pslverr``, and one that
was already waiting for it completes with ``pslverr`` when ``STATUS.CORE_RESET`` is set.

An APB reset (``presetn``) alone clears the ``pclk`` registers. ``CTRL`` returns to
0x0000_1003 and ``STATUS.SPILL_ERROR`` is cleared. ``STATUS.CORE_RESET`` and
``STATUS.INV_PENDING`` show the state of the core and are not changed. The core and its traffic
continue, and the core takes the reset value of ``CTRL`` through its synchronizers. An access in
progress is abandoned with the APB transfer, so an invalidate whose write had not completed may
be done or lost, and a counter read in flight is dropped. An invalidate that the core has taken
is completed.

The request and acknowledge toggles are realigned during each reset. The reset state of each
domain crosses to the other through two flops and comes back through two more, and the domain in
reset realigns its toggles only after it has seen that the other domain has seen the reset.
Neither reset therefore starts an invalidate or a counter read in the other domain, or takes a
realigned toggle for an answer.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

=============  ==================  ==========================================================
reset          minimum length      set by
=============  ==================  ==========================================================
``rst_n``      48 ``clk`` cycles   the round trip of the core's reset state through ``pclk``,
                                   about 22 ``clk`` cycles
``presetn``    8 ``pclk`` cycles   the round trip of the APB reset state through ``clk``,
                                   7 ``pclk`` cycles
=============  ==================  ==========================================================

Both clocks must run during either reset. Either clock may be stopped only while the block is
idle: no fetch in flight, no spill beat offered and no APB access in progress. At power-on both
resets are asserted together, and each is held until its own minimum has passed.

Within the ``clk`` domain, a synchronous reset clears every register on one edge, and the two
synchronizer flops, the spine register and the bank register pass on a reset of one cycle or
more. No pipeline has to drain. The length of each reset is set by the round trip, which must end
while the reset lasts.

For ``rst_n``, the core's synchronizer takes 2 ``clk`` cycles. The ``pclk`` domain sees the core
in reset through two flops within 3 ``pclk`` edges (15 ns, 16 ``clk`` cycles) and ends any access
waiting for the core. The core sees that through two flops of its own within 3 cycles and
realigns its acknowledge toggle on the next edge. That gives 2 + 16 + 3 + 1 = 22 cycles, and 48
cycles leaves more than the same again as margin.

For ``presetn``, the APB synchronizer takes 2 ``pclk`` cycles. The core sees the APB reset
through two ``clk`` flops within 3 ``clk`` cycles (2.8 ns), before the next ``pclk`` edge. The
``pclk`` domain sees that through two flops within 3 edges and realigns its request toggle on the
next. That gives 2 + 1 + 3 + 1 = 7 cycles, and the eighth is margin.

After ``rst_n`` is released, the core leaves reset two cycles later, the banks two cycles after
that, and the tag sweep takes 128 cycles. The request and spill ports become ready when the
sweep is done (Paaliaq-RTM interface, Ordering and collisions).

Scan
----

Scan is full. Every flop is replaced after floorplanning by a scan flop (``SDFH``). It has only an
inverted output, and the chains invert. Chains are stitched by location after global placement,
and in the RTL the scan outputs are tied low.

==========  ==================================================  ==========
chains      contents                                            clock
==========  ==================================================  ==========
0 to 15     four in each bank (bank k has 4k to 4k + 3)         ``clk``
16 to 19    the top's core registers                            ``clk``
20          the APB registers and the ``pclk`` synchronizers    ``pclk``
==========  ==================================================  ==========

The chains are cut in equal parts from a serpentine order of the flops of one clock tree, in bands
5 um high across the core. A bank chain runs from its top-level scan input into the bank, and leaves
it through a lockup latch (``DLLx1``) in the top, transparent while ``clk`` is low, on the way to
its scan output. Chains of different clocks are kept apart, so no other lockup latch is needed, and
no chain ends on the first stage of a synchronizer. The scan ports of each chain are timed against
that chain's clock, so ``scan_in[20]`` and ``scan_out[20]`` against ``pclk``. ``scan_en`` drives the
test enable of every clock gate. Its buffer tree is built from buffers no larger than BUFx6f,
because each mode holds it constant. With every buffer free, the electrical repair put 315
buffers on it in run 52's bank, mostly BUFx16f, in 96.8 um2 (0.57 points of utilization). The functional constraints leave ``scan_in`` and ``scan_out``
untimed, because with ``scan_en`` low no flop takes its scan input. Clock gates are instantiated in
the RTL through ``rtm_clock_gate`` on the wide register groups: fill-buffer lines, translation
entries, queue entries, frozen-ray entries, and the output, spine and return registers.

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

A bank holds about 3,000 um2 of cells and taps and 5,980 um2 of SRAM (four data SRAMs of
1,404.5 um2 and a tag SRAM of 361.2 um2). At 52% utilization this needs 8,980 / 0.52 =
17,270 um2. The top is two banks wide plus the spine and two banks tall plus the channel, with a
width of 1.3 times its height:

* width W = 2w + 100 and height H = 2h + 10,
* W = 1.3 H, so w = 1.3 h - 43.5,
* w h = 17,270, so h = 133.2 um and w = 129.7 um.

The top is then 359.4 x 276.4 um. The first placement of the bank at ``FILL_DEPTH`` 6 put
8,910 um2 into this outline (129.7 x 133.1 um, 2,402 sites by 493 rows) at 52.5%, which
confirms it (Implementation runs, First placement of the bank).

At RTL freeze the bank held 3,211 um2 of cells and taps and 5,979 um2 of SRAM (run 34). The
outline limits are derived from those figures in the same way, and both are held by the sign-off
limits as ``die_area_um2``:

* bank: (3,211 + 5,979) / 0.52 = 17,673 um2, held to at most 17,700 um2,
* top: w h = 17,673 gives h = 134.5 um and w = 131.4 um, so W = 362.8 um and H = 279.0 um,
  101,221 um2, held to at most 101,300 um2.

The built outlines, 129.708 x 133.11 um (17,265 um2) for the bank and 359.424 x 276.21 um
(99,276 um2) for the top, lie within both.

The spine width is set by the south edge, which carries the pipe, return, spill and scan ports,
950 in all (104 request, 536 return, 267 spill and 43 scan). On every third track of M5
(0.144 um) and M7 (0.192 um), 100 um gives 694 + 520 = 1,214 places, about 28% more than
needed. The north edge carries 468 ports. Each bank has 884 pins on its spine edge of 133.2 um,
on M4 and M6.

Cells by cause
~~~~~~~~~~~~~~

The requirement estimates about 20,000 cells for each bank and about 18,000 for the top, 98,000
cells in all. The plan kept 20,000 as the bank's budget at ``FILL_DEPTH`` 6, hold cells at its
ports included, and estimated the top at about 38,000 cells from synthesis of its units, because
the frozen-ray table and the spine and return registers alone are larger than 18,000 (Area, Vt
and IR drop). The block was therefore planned at about 118,000 cells.

Synthesis gives 15,002 cells for the bank and 40,235 for the top, 100,243 for the block. Placed,
the block holds 117,401 cells (17,369 in each bank and 47,925 at the top), close to the plan. The
clock trees and the hold repair then bring the bank to 20,750 cells and the top to 69,496, 38%
and 73% over their synthesis, and the routed block to 152,496 cells, taps and filler aside. Every
cell added after synthesis is a buffer, gate clone, latch or clock cell of the flow. Hold buffers
are the largest share at both levels, 15,931 at the top and 2,708 in each bank. Placement
buffering and electrical and setup repair follow with 6,976 and 1,581 cells, then the clock trees
with 4,954 and 578 cells and the port buffers with 1,359 and 873.

The hold buffers of run 53 are counted below by the path that each one sits on, traced in the
routed netlists: a scan link from a flop to the next flop's ``SI``, a path from an input port, an
SRAM input, a path between registers (bank outputs and SRAM outputs included) or a path to an
output port. Each buffer of a chain counts once.

.. list-table:: Hold buffers by cause, run 53
   :header-rows: 1

   * - cause
     - top, tree stage
     - top, global route
     - bank, tree stage
     - bank, global route
   * - scan links, flop to next flop
     - 10,772
     - 263
     - 759
     - 208
   * - ``scan_in`` to the first flop
     - 5
     - 1
     - 6
     - 0
   * - behind input ports
     - 3,390
     - 352
     - 1,073
     - 0
   * - SRAM inputs
     - 256
     - 33
     - 653
     - 203
   * - register to register
     - 242
     - 86
     - 14
     - 2
   * - register to output port
     - 0
     - 0
     - 14
     - 141
   * - total
     - 14,665
     - 735
     - 2,519
     - 554

At the top, 11,035 of the 15,400 lie on scan links, and every one of the tree stage's came from
its functional pass at 25 ps, not from the shift pass at 10 ps: the scan flops check hold on
``SI`` whatever ``scan_en`` is, so the functional pass repaired every shift path to the functional
margin. 5,108 of them sit between two flops of one leaf, whose skew is 0.0 ps in the median at
FF. Behind the ``l1`` and ``spill`` inputs stand 3,538, because their minimum input delay of 0 ps
credits no clock-to-output of the sending unit. Timed at sign-off with the buffers' delay taken
off, about 2,900 of the top's and about 1,020 of the bank's are needed (the bank timed alone).

The flow's hold estimate at FF against sign-off, for the endpoints that the estimate puts under
40 ps, sets each stage's margin: the 90th percentile at the tree stage, since global route
repairs again, and the 99th at global route, the last repair that adds buffers. At the top the
bank outputs into the spine's return registers read up to 20.4 ps optimistic at the tree stage
(90th percentile), the input ports up to 14.9 ps at global route (99th), and scan links between
two leaves 2.7 and 8.6 ps. Run 44's error at the return-port registers, a capture clock routed
29 ps later than its estimate, is gone: their capture clock now reads at most 4.1 ps earlier in
the estimate than at sign-off. The flow still repairs every path at the top to 25 ps in the functional
pass and the shift paths to 10 ps, and every path in the bank to 10 ps in one pass. Trials from
run 54's placed databases (Implementation runs, Eleventh pass) took the top's functional pass to
21 ps at the tree stage and 15 ps at global route with ``SI`` left out, and its shift pass to 3
and 9 ps: 9,858 fewer hold buffers at the tree stage and 709 um2 less at global route, with one
scan link left at -6.5 ps there. In the bank the same reading (6 and 15 ps, set by the SRAM
inputs) gave 50 um2 more at global route, since one pass takes one margin for every path.

Synthesis flattens each level, so a register is counted to the unit that names it and a logic cell
to the unit of the registers that it feeds. The tables give every cell of the routed databases by
cause (run 48 for the top and run 45 for the bank), with its area as routed. The function rows
include the scan flops that replace the synthesized flops (810.1 um2 more at the top and
344.3 um2 in the bank) and the resizing of the repair steps (10.7 and 0.7 um2).

.. list-table:: Top, run 48
   :header-rows: 1

   * - cause
     - added at
     - cells
     - area (um2)
   * - function ``u_front``
     - synthesis
     - 22,207
     - 3,695.7
   * - function ``u_return``
     - synthesis
     - 7,413
     - 1,636.2
   * - function ``u_l1``
     - synthesis
     - 6,736
     - 1,155.1
   * - function ``u_sched``
     - synthesis
     - 2,519
     - 347.3
   * - function ``u_counters``
     - synthesis
     - 804
     - 135.0
   * - function, other units (APB registers, crossing, reset synchronizers)
     - synthesis
     - 555
     - 88.5
   * - port buffers
     - placement
     - 1,359
     - 99.5
   * - scan lockup latches and scan port buffers
     - placement
     - 42
     - 5.6
   * - buffers of the timing-driven global placement
     - placement
     - 5,412
     - 506.3
   * - electrical repair buffers
     - placement
     - 814
     - 244.3
   * - setup repair buffers and gate clones
     - placement
     - 64
     - 6.2
   * - clock tree builder buffers
     - clock tree
     - 1,560
     - 325.3
   * - clock tree builder dummy loads
     - clock tree
     - 1,071
     - 128.9
   * - placed trunk and split leaf drivers
     - clock tree
     - 33
     - 9.4
   * - clock delay cells (1,965 on early leaves of the tap trees, 193 on gated branches, 105 on
       leaves ahead of the window, 27 at the taps and trunk)
     - clock tree
     - 2,290
     - 166.9
   * - setup repair buffers and gate clones
     - clock tree
     - 248
     - 23.1
   * - hold buffers
     - clock tree
     - 11,232
     - 818.8
   * - electrical repair buffers
     - global route
     - 335
     - 54.9
   * - setup repair buffers and gate clones
     - global route
     - 103
     - 9.0
   * - hold buffers
     - global route
     - 4,699
     - 342.6
   * - total as routed (the ECO only changes threshold voltages, 41 cells)
     -
     - 69,496
     - 9,798.9

The synthesized top also holds one tie cell, which placement removes. The top's 3,363 taps
(98.1 um2), the spill SRAM (1,556.1 um2) and the four banks are not counted above.

.. list-table:: Bank, run 45
   :header-rows: 1

   * - cause
     - added at
     - cells
     - area (um2)
   * - function ``u_fill_buffer``
     - synthesis
     - 8,237
     - 1,635.3
   * - function, the bank's own pipeline (request, tag compare, LRU, entries, return register)
     - synthesis
     - 5,198
     - 763.9
   * - function ``u_waiters``
     - synthesis
     - 1,445
     - 214.8
   * - function ``u_fill_order``
     - synthesis
     - 120
     - 18.3
   * - return clock gate and tie cell
     - synthesis
     - 2
     - 0.3
   * - port buffers
     - placement
     - 873
     - 63.6
   * - scan port buffers
     - placement
     - 8
     - 0.6
   * - buffers of the timing-driven global placement
     - placement
     - 1,144
     - 101.8
   * - electrical repair buffers
     - placement
     - 342
     - 101.0
   * - clock tree builder buffers and delay buffers
     - clock tree
     - 376
     - 71.0
   * - clock tree builder dummy loads
     - clock tree
     - 163
     - 32.7
   * - SRAM clock buffers and clock delay cells (25 at the gates, 9 at the SRAMs)
     - clock tree
     - 39
     - 3.1
   * - setup repair buffers
     - clock tree
     - 11
     - 1.2
   * - hold buffers
     - clock tree
     - 1,718
     - 125.2
   * - electrical repair buffers
     - global route
     - 65
     - 10.3
   * - setup repair buffers and gate clones
     - global route
     - 19
     - 1.8
   * - hold buffers
     - global route
     - 990
     - 72.2
   * - total as routed (the ECO only changes threshold voltages, 7 cells)
     -
     - 20,750
     - 3,217.1

The bank's 3,438 taps (100.3 um2) and five SRAMs (5,979.1 um2) are not counted above. Of the
3,381 cells added after placement, 2,708 are hold buffers, 578 belong to the clock tree and 95 to
repair.

The bank's 52% is the share of its core taken by every cell, tap and SRAM, filler aside, where the
core is the outline less its 0.54 um margin (128.628 x 132.03 um, 16,982.8 um2). The outline was
sized on its whole area (17,265.4 um2), on which the placed bank stands at 51.7%. The floorplan
check holds the core figure to 50% to 54% after placement and again on the final database,
where run 53's bank is over it (55.4%). The figures of run 53 by stage:

=============================  =======  ===========  =======  ==========
stage                          cells    used (um2)   core     outline
=============================  =======  ===========  =======  ==========
floorplan (synthesized)        15,002   8,367.1      49.3%    48.5%
placement                      17,351   8,924.2      52.5%    51.7%
clock tree                     21,284   9,344.3      55.0%    54.1%
global route                   22,049   9,416.2      55.4%    54.5%
detailed route, ECO, final     22,049   9,416.2      55.4%    54.5%
=============================  =======  ===========  =======  ==========

The bank passes 54% after placement and leaves it at the clock tree. Of the 4,698 cells added
after placement, 3,073 are hold buffers (224.0 um2, 1.3 points of the core), and 422 gate clones,
715 leaf delay cells and 177 tree buffers belong to the clock. The scan enable tree takes 43.3 um2
since the tenth pass, against 96.8 um2 when its repair could use every buffer.

Arrangement
~~~~~~~~~~~

The top's ports lie within the spine's width, on M5 and M7: pipe, return, spill and scan ports
on the south edge, and L1, MMU, fault, APB, clock and reset ports on the north edge. Within the
spine, from south to north, are the port and return registers at the south edge, the spill SRAM
and the frozen-ray table in the south third, translation and the scheduler in the centre, each
bank's spine registers beside that bank's pins, and the L1 and MMU interfaces, fill distribution
and APB registers toward the north edge.

As built, the die is 359.424 x 276.21 um (1,023 rows) and the channel 9.93 um, so that the north
banks stand at 143.04 um, a whole number of M4 (48 nm) and M6 (64 nm) track pitches, and their
pins lie on the die's tracks; they end 60 nm below the north edge. The spill SRAM's pins face
west, and the lane east of it, between the SRAM and the east banks, holds no cells, so that its
read data does not cross it (Implementation runs, Third full pass of the top).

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
cross the top's M7 straps, at the pitch given in the integration notes (Integration notes,
Power).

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

Every budget on ``clk`` counts from the clock of the unit on the other side of the port. The
texture unit and the L1 share the block's clock tap and are clocked at 595 ps at SS, the insertion
limit, which is a late arrival with the derate, and the pipes, the MMU and the fault buffer are
taken to be clocked the same way. An input budget is the time from that clock edge to the data at
the pin, and an output budget the time from the pin to that clock's next edge. The neighbours'
trees are taken to scale across corners as the block's own. In flat timing of run 58 the block's
latest sink arrives at 573.5 ps at SS, 433.6 ps at TT and 355.7 ps at FF, 0.756 and 0.620 of SS,
so the neighbours are clocked at 595 ps, 450 ps and 370 ps (369 ps rounded up). Their early
arrival is taken at the same share of the late one as at the block's reference register.

The constraints refer every port delay to the reference register, the register nearest the mean
clock arrival of the block (``at_mean_arrival``), and add the neighbours' offset from it
(``sdc/rtm_neighbour_clock.tcl``):

=================  ===========================================================================
delay              value
=================  ===========================================================================
input, maximum     budget + neighbours' late arrival - reference's late arrival
input, minimum     0
output, maximum    budget + reference's late arrival - neighbours' early arrival, where positive
output, minimum    -(neighbours' late arrival - reference's early arrival + hold time)
=================  ===========================================================================

The timer adds the reference's late arrival to an input's maximum delay and its early arrival to
an output's minimum delay. The input minimum delay of 0 lies below the neighbours' early
arrival, which comes after the reference's. The hold time is the largest of the kit's SDFHx1 and
DFFHQNx1 at 60 ps of clock slew, the sign-off limit: 13.3 ps at SS, 9.6 ps at TT and 9.4 ps at
FF. An offset that would loosen a budget is taken as 0. The block's capturing registers
therefore have the time left inside less the input offset, and its outputs must hold for the
output offset after the reference's clock.

On run 60's routed top the offsets are these (extracted, one corner a session):

======  ===========  ================  ================  =============  ==============  ============
corner  neighbours   reference early   reference late    input offset   output setup    output hold
======  ===========  ================  ================  =============  ==============  ============
SS      595 ps       471.2 ps          548.3 ps          46.7 ps        37.0 ps         137.1 ps
TT      450 ps       356.0 ps          412.0 ps          38.0 ps        23.2 ps         103.6 ps
FF      370 ps       289.3 ps          334.6 ps          35.4 ps        14.7 ps         90.1 ps
======  ===========  ================  ================  =============  ==============  ============

The output setup offset is added to the output budget, and the output hold offset, the hold time
included, is the negated output minimum delay. The nearest input at SS is
``u_front.g_lane[1].u_lane.port_lookup[14]`` with 8.2 ps of setup, and the nearest output at FF
``mmu_req_valid`` with 2.9 ps of hold.

In the flow's repair stages, which load SS and FF in one session, the maximum delays take the
larger of the two offsets and the output minimum delay takes FF's, so output hold at SS is
closed on its own offset only in sign-off. Sign-off, flat timing and the timing reports load one
corner a session and get its own offsets. The offsets are fixed when the constraints are read, so
every stage after the tree reads the top's constraints once the wires are estimated or extracted.
Read on bare cells, before any parasitics, they came to 191 ps at the inputs and 177 ps on output
hold at FF on run 60's tree database, about 145 and 87 ps more than on its routed wires. Before the clock tree the clock is ideal, and the middle
of the clock budget's window (530 ps nominal, Clocks, Budget) stands for the registers: clocked
early at 503.5 ps they capture 91.5 ps before the neighbours launch, and clocked late at
556.5 ps they launch 18.5 ps after the neighbours' early clock, so 91.5 ps is added to every
input budget and 18.5 ps to every output budget. The APB ports and the scan ports of the ``pclk``
chain count from the block's own mean ``pclk`` arrival, because no neighbour arrival is given
for that clock.

Banks
~~~~~

The first bank budgets give bank inputs 40% of the period outside the bank (377 ps) and bank
outputs 60% outside (566 ps). Every bank output therefore comes straight from a register, and
every bank input is registered near the boundary.

The budgets were rebudgeted once from flat timing across both levels (run 44, SS). The spine
used 393 ps ahead of ``fill_data``, over its 377 ps, and came within 14 ps of the budget ahead
of ``req_tag`` and ``rst_n``. Every output kept 47 ps or more, and every other input 66 ps or
more. The rebudget gives the spine more time on those three inputs, and the bank's paths from
them must close in what is left:

.. list-table::
   :header-rows: 1

   * - bank ports
     - outside the bank
   * - ``fill_data``
     - 45% (424 ps)
   * - ``req_tag``, ``rst_n``
     - 42% (396 ps)
   * - other inputs
     - 40% (377 ps)
   * - outputs
     - 60% (566 ps)

The top sees the bank through its timing view, which gives each port its real timing rather
than its budget. A spine path can therefore meet timing at the top and still use more than its
budget: in run 50, ``miss_valid`` of ``u_bank1`` had 149 ps of slack at the top and used 596 of
its 566 ps in flat timing. The top's setup repair at the clock-tree stage and at global route
therefore holds every bank port that comes within 25 ps of its budget to that budget, by a
maximum delay on its paths that exists for the repair only and is never part of the sign-off
constraints (``flow/bank_budgets.tcl``). Flat timing judges every port of all four copies
against its maximum delay and, at each corner, its minimum delay, from each copy's mean late and
mean early clock arrival, and fails on a port without a timed path. A port that a tie cell drives carries a
constant and is listed apart (``credit_waiter[1]``).

The minimum delays at the bank ports allow for the 15 ps balance between a bank's port registers
and its spine registers, the 8 ps hold uncertainty, the library hold time and the early and late
difference of both clock paths below the end of the leg (Clocks). That point lies about 290 ps
above the sinks at SS and 163 to 206 ps at FF (median 176 ps, run 53), so the difference takes
0.139 x 176 = about 25 ps at FF and 0.141 x 290 = about 41 ps at SS. FF binds: with a hold time of
4.5 to 6.4 ps and a clock-to-output of 31 to 32 ps, each of the 873 signal bits at the boundary
needs about 15 + 25 + 8 + 6 - 31 = 23 ps of added delay, more where the balance drifts at FF.
These cells are counted in the bank's size.

The bank's constraints set the derivation's terms as minimum delays at each corner, in both modes
(``sdc/rtm_bank_boundary.tcl``). The early and late difference below the end of the leg is
41 ps at SS and 25 ps at FF as above, and 0.142 x 219 = 31 ps at TT, where the leg end lies
about 290 x 0.756 ps above the sinks. The clock-to-output and the hold time at SS and TT are the
FF figures scaled as the kit's SDFHx1 tables scale them at 40 ps of clock slew (74.1, 52.2 and
38.8 ps clock-to-output, 11.1, 7.7 and 7.7 ps hold at SS, TT and FF):

======  ================  ==========  =========  ==============  ===============
corner  clock-to-output   difference  hold time  input minimum   output minimum
======  ================  ==========  =========  ==============  ===============
SS      59.2 ps           41 ps       9.2 ps     0 (+3.2 ps)     -65.2 ps
TT      41.7 ps           31 ps       6.5 ps     -4.3 ps         -52.5 ps
FF      31 ps             25 ps       6.4 ps     -9 ps           -46.4 ps
======  ================  ==========  =========  ==============  ===============

The input minimum is the clock-to-output less the 15 ps balance and the difference, and the
output minimum the negated sum of the balance, the difference and the hold time. An input minimum
above 0, as at SS, is taken as 0, the most that sign-off lets a partition budget give. The 8 ps hold
uncertainty comes on top of both. The flow's repair stages, which load SS and FF in one session,
take FF's, where hold binds, and sign-off judges each corner on its own.

The balance is not held at every return register (Clocks, Structure): the top's return
registers beside each bank pin are clocked later than the bank's own, so the spine needed some
return outputs held longer than the output minimum delay promises, in run 60 up to 67.4 ps after
the copy's mean early arrival at FF against 46.4 ps. The top's hold repair sees the bank through
its timing view, whose real clock-to-output kept flat hold met there, and each of these bits runs
from the bank pin to its register on a wire alone. The top's ECO stage therefore judges every
output of the four copies at SS, TT and FF as flat timing does: the latest hold requirement at the
bank pin against the copy's mean early arrival, taken as the arrival at the copy's clock pin plus
the routed bank's own mean early insertion at that corner (``flow/bank_insertion.tcl``). An
output with less than 6 ps to spare by that estimate gets RVT BUFx2 delay cells ahead of its
spine loads, one at a time, and keeps at least 30 ps of setup (``flow/eco_route.tcl``). The 6 ps
cover the estimate's error against flat timing, up to 3.8 ps at SS in run 61. The cells are the
spine's, so the bank's constraints and sign-off are unchanged. In run 62, 193 return outputs
took 200 cells, and flat timing keeps 3.0, 7.6 and 4.7 ps of the minimum budget at SS, TT and FF.

Paths to watch are the tag SRAM read (about 240 ps with derate, an estimate) through parity,
compare and way select to the address pins of four data SRAMs, a far bank's spine register to the
south return register (about 250 um), the lane register through the translation compare to
admission, and fill data from the north edge to the south banks. With the whole compare in
stage 1, the path from the lane register to ``s1_valid`` measured 622 ps at SS before placement.
The compare therefore starts a cycle early (Request pipeline). With one compare behind the
port transfer's select, the path from ``pipe0_req_valid`` to the match registers missed by 43 ps
after the clock tree (run 25). With a compare of its own for the port page but the select still
ahead of the register, synthesis moved the transfer into the compare tree and the path missed by
37 ps (run 30), so the select now follows the register, where stage 1 had about 95 ps to spare.

Area, Vt and IR drop
~~~~~~~~~~~~~~~~~~~~

====================  ===================================================================
item                  budget
====================  ===================================================================
bank cells            20,000 placed at ``FILL_DEPTH`` 6, hold cells at its ports included
top cells             18,000 in the plan, about 38,000 estimated (see below)
whole block           98,000 cells and 21 SRAMs as placed in the plan
utilization           52% of each bank's core, counting cells, taps and SRAMs
Vt                    SLVT at most 32% of cells, flops and clock cells in LVT (see below)
static IR drop        2.5% per rail, 1.0% inside a bank and 1.5% at the top
SRAM power for IR     6 mW per 256 x 128, 2 mW per 128 x 64 and 4 mW for the 64 x 256
====================  ===================================================================

The ECO stage may take a launching flop to RVT for hold, and the bank's balance after routing
takes clock cells of late leaves to SLVT and of early leaves to RVT (Clocks, Structure). Both keep
the cell's footprint and pins.

The top will be far over the 18,000 cells of the plan. The estimate below comes from synthesis of
each unit on its own, in ASAP7 cells for the front and in generic cells for the others, and is
therefore only a guide. The front is large because each of its 32 frozen-ray entries keeps the
43-bit line, ray, slot and state, besides the 16 translation entries, 8 queue entries and the
spill path. The return path is large because of the four 520-bit spine registers of stage 6 and
the two return registers. With the banks at about 20,000 each, the block comes to about 118,000
cells against the 98,000 of the requirement. The final figures come from the synthesis records in
the run records (Implementation runs).

================  ==========  =========  ==========================================================
unit              cells       mapping    main contents
================  ==========  =========  ==========================================================
``u_front``       18,750      ASAP7      frozen-ray table, miss queue, translation cache, lanes,
                                         spill path (4,731 flops, 58 clock gates)
``u_return``      13,558      generic    four spine registers and two return registers (3,132
                                         flops)
``u_l1``          3,199       generic    four miss queues, request register, fill registers
``u_sched``       1,508       generic    credits, asks, ages, crossbar registers
``u_counters``    1,012       generic    six 32-bit counters and their event registers
================  ==========  =========  ==========================================================

The IR limit is shared out between the levels because a bank is fed through the top's grid and
the two drops add. At 0.63 V, 1.0% is 6.3 mV and 1.5% is 9.5 mV. The SRAMs alone draw 26 mW
in each bank and 108 mW in the block, 171 mA at 0.63 V. The IR figures rest on the SRAM power
above and are estimates.

Verification
------------

The self-checking testbench (``tb/rtm_tb.sv``) drives the block through its ports with models of
the pipes, the L1, the MMU, the fault buffer and an APB master, and checks every return against a
reference model. Each pipe model gives 16 beats of credit. Smaller tests check units on their
own, and two Murphi models check the protocols.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - what it covers
   * - testbench run ``test=hits``
     - ``tests/bench/run.sh`` (runs listed in ``tb/runs.txt``)
     - uncontended hit latency from every bank and pipe, exact counters, collisions
   * - testbench run ``test=workload``
     - same
     - sustained hits on both pipes, then misses mixed in with waiters competing for return
       slots
   * - testbench run ``test=misses``
     - same
     - two misses in one set with different victims, every entry and waiter of a bank busy,
       evictions and merges, a tag parity upset in every bank
   * - testbench run ``test=faults``
     - same
     - nine pages missing behind a full queue, 40 rays faulting, a resolution in the response
       cycle, a request in stage 1 in each cycle around its response, an invalidate with a
       response outstanding, time-out replays
   * - testbench run ``test=apb``
     - same
     - every register, byte lanes, unlisted addresses, exact counters, ``COUNT_EN``,
       ``PORT_EN``, ``INVALIDATE``, ``SPILL_ERROR``, accesses in core reset
   * - testbench run ``test=resets``
     - same
     - each reset alone and both together in mid-traffic at the minimum lengths, from a random
       start state, a core reset during the tag sweep, and resets in each cycle of a counter read
   * - testbench run ``test=random``
     - same
     - random fetches over mapped and missing pages with invalidates
   * - bank unit test
     - ``tests/bank/run.sh``
     - ``rtm_bank`` at ``FILL_DEPTH`` 2 to 6: hits, misses, merges, victims, every entry and
       waiter busy, parity, an evicted line meeting its entry's release, random traffic, reset
   * - front unit test
     - ``tests/front/run.sh``
     - ``rtm_front`` against a reference: translation, queue, freeze, spill and replay
   * - spine unit tests
     - ``tests/spine/run.sh``
     - the top at ``FILL_DEPTH`` 2, 4 and 6 (latency, throughput, faults, APB), and the APB
       crossing and resets at several ``pclk`` phases
   * - Murphi models
     - ``make model``
     - freeze and replay messages, and the bank pipeline (Model checking)

The hits run prints ``FIGURE hit_latency_max`` and ``FIGURE hit_latency_min`` over uncontended
hits in all four banks, and the workload run prints ``FIGURE hit_nodes_per_cycle``. The limits
hold these to at most 8, a spread of zero and at least 0.8.

=========================  ========  ===========================================================
figure                     limit     measured
=========================  ========  ===========================================================
hit latency                8         8 in every bank (``test=hits``, spine unit tests)
hit latency spread         0         0
hit nodes per cycle        0.8       1.000 (``test=workload``). The spine unit test gives 0.820
                                     at ``FILL_DEPTH`` 2, 0.968 at 4 and 0.971 at 6.
=========================  ========  ===========================================================
