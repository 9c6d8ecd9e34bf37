Paaliaq-RTM interface
=====================

This manual gives what is seen at the ports and in the registers of ``rtm``, and at the
boundary of the bank partition ``rtm_bank``. The behaviour behind it is in the
specification (Paaliaq-RTM specification). Bit widths are those of the package ``rtm_pkg``,
and ``FILL_DEPTH`` is 6.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 943 ps (functional mode), 10 ns in shift mode
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous assertion is allowed; acts after two ``clk`` flops
   * - ``pclk``
     - in
     - APB clock, 5 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - APB reset, active low; acts after two ``pclk`` flops

Every port except the clocks, the resets and the scan ports belongs to the ``clk`` domain,
apart from the ``apb_`` ports, which belong to ``pclk``.

Pipe requests
-------------

One interface for each pipe, ``pipe0_req_`` and ``pipe1_req_``. A transfer takes place on
a rising edge of ``clk`` with ``valid`` and ``ready`` both high.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - width
     - description
   * - ``valid``
     - in
     - 1
     - request present
   * - ``ready``
     - out
     - 1
     - the block takes the request on this edge; driven from a register
   * - ``line``
     - in
     - 43
     - virtual line address of the 64-byte node
   * - ``ray``
     - in
     - 7
     - ray identifier, returned with every return for the ray

``ready`` is low during reset, until every bank has invalidated its tags after reset, and
while ``CTRL.PORT_EN`` is clear. After a transfer ``ready`` is low for at least one cycle,
so a pipe issues at most every other cycle. A pipe may change or withdraw a request that has
not been taken. ``ready`` stays low while the fetch waits in stage 1
and while the block has other work for that pipe's stage 1: a request in the pipe's side
register, a re-entry after an MMU response, a replay, or a return that has waited 8 cycles
for the pipe's return bus. A pipe has at most one fetch in flight for each ray. It sends the
next request of a ray only after that ray's node return.

Returns
-------

One interface for each pipe, ``pipe0_ret_`` and ``pipe1_ret_``. There is no ready: the pipe
gives space in advance as credits.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - width
     - description
   * - ``valid``
     - out
     - 1
     - a beat is present
   * - ``data``
     - out
     - 256
     - beat data; beat 0 holds bytes 0 to 31 of the node or stack, beat 1 bytes 32 to 63
   * - ``ray``
     - out
     - 7
     - the ray that the return is for
   * - ``kind``
     - out
     - 2
     - 0 node, 1 stack, 2 fault notice
   * - ``last``
     - out
     - 1
     - the last beat of the return
   * - ``credit``
     - in
     - 1
     - each cycle that it is high gives one beat of space

A node and a stack are two beats in consecutive cycles, with ``last`` on the second. A
fault notice is one beat with data zero and ``last`` high. The block holds no credit after
reset, never sends a beat without a credit, and starts a two-beat return only with two
credits in hand. The pipe sends its buffer depth as credit pulses once it has seen
``pipeN_req_ready`` high after reset, because a credit pulse while the block is in reset is
lost. A pulse can be used by the block two cycles after it is at the port. The pipe gives at
least 2 and at most 63 beats of credit, and full rate needs 11 (Paaliaq-RTM specification,
Admission, Rate and credit).

For each fetch the pipe sees exactly one of these outcomes:

* a node return with the node at the translated line, or
* a fault notice, after which the pipe sends the ray's stack on the spill port. Later the
  stack returns, and then the fetch is replayed, with the same outcomes again.

Returns for different rays may come in any order. For one ray, a stack return always comes
before the node of its replayed fetch.

Spill
-----

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - width
     - description
   * - ``spill_valid``
     - in
     - 1
     - a stack beat is present
   * - ``spill_ready``
     - out
     - 1
     - the block takes the beat on this edge
   * - ``spill_pipe``
     - in
     - 1
     - the ray's pipe
   * - ``spill_ray``
     - in
     - 7
     - the ray
   * - ``spill_data``
     - in
     - 256
     - stack beat; beat 0 first
   * - ``spill_last``
     - in
     - 1
     - high on the second beat

The pipe sends a stack only after a fault notice for that ray, as two beats, beat 0 first,
with ``last`` on the second, and the two beats of one stack are not interleaved with another
stack's. The beats need not be in consecutive cycles.

``spill_ready`` is driven from a register. It is low in reset, until the banks have
invalidated their tags, and for two cycles while a stack is read back, which are the fourth
and third cycles before that stack's beat 0 is valid at its pipe's return port.

Every beat offered while ``spill_ready`` is high is taken. It is kept when its ray is
frozen, the ray's fault notice has been asked for inside the block (at least seven cycles
before the notice reaches the port), the ray's stack is not yet complete, and the beat is
the next one (``last`` low for beat 0, high for beat 1). Any other beat is dropped and sets
``STATUS.SPILL_ERROR``.

L1
--

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - width
     - description
   * - ``l1_req_valid``
     - out
     - 1
     - a miss request is present
   * - ``l1_req_ready``
     - in
     - 1
     - the L1 takes the request on this edge
   * - ``l1_req_line``
     - out
     - 34
     - physical line address {frame, line[9:0]}
   * - ``l1_req_id``
     - out
     - 5
     - {bank, entry}
   * - ``l1_fill_valid``
     - in
     - 1
     - a fill beat is present
   * - ``l1_fill_id``
     - in
     - 5
     - the id of the request that it answers
   * - ``l1_fill_beat``
     - in
     - 1
     - 0 for bytes 0 to 31, 1 for bytes 32 to 63
   * - ``l1_fill_data``
     - in
     - 256
     - fill data

``l1_req_valid`` and the request fields come from a register and are held until the L1
takes them. The banks' requests are sent in order of miss within a bank, and in rotation
between the banks in the order 0, 1, 2, 3, starting from the bank after the one last sent
(bank 0 after reset). A bank with no miss waiting is passed over. Each request is answered by
exactly two fill beats, beat 0 before beat 1. Beat 0 comes no earlier than the edge after its
request is taken. Fill beats of different ids may interleave and may come in any order
between ids, one beat a cycle. At most 4 x ``FILL_DEPTH`` (24) requests are outstanding, and
an id is used again only after both of its beats have arrived. Fills have no ready: each has
a reserved line in its bank's fill buffer.

MMU
---

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - width
     - description
   * - ``mmu_req_valid``
     - out
     - 1
     - a translation request is present
   * - ``mmu_req_ready``
     - in
     - 1
     - the MMU takes it on this edge
   * - ``mmu_req_page``
     - out
     - 33
     - virtual page number, line[42:10]
   * - ``mmu_resp_valid``
     - in
     - 1
     - a response is present; always taken
   * - ``mmu_resp_frame``
     - in
     - 24
     - physical frame
   * - ``mmu_resp_fault``
     - in
     - 1
     - the page is not mapped
   * - ``mmu_resp_slot``
     - in
     - 5
     - fault-buffer slot of a fault

``mmu_req_valid`` and ``mmu_req_page`` come from a register and are held until the MMU
takes them. Responses come in request order, with no identifier, and the block has at most
four requests outstanding. A response comes no earlier than the edge after its request is
taken. Pages are asked for once while their request is outstanding. A page is asked for
again after a response marked by an invalidate, and after a response when a later fetch
misses on it again. A response is acted on in the cycle after it is at the port.

Fault resolution
----------------

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - width
     - description
   * - ``fault_resolve_valid``
     - in
     - 1
     - the slot is resolved; a one-cycle pulse
   * - ``fault_resolve_slot``
     - in
     - 5
     - the slot

The fault buffer reports a slot resolved only after the MMU has delivered every response
that names that slot. A resolution is acted on in the cycle after it is at the port.

Reset contract
--------------

``rst_n`` is the core reset of the ray unit. The pipes, and the L1, MMU and fault-buffer
logic that faces this block, are reset with it, so no response, fill or resolution for a
transfer begun before the reset arrives after it. One that arrives while the block is in
reset is ignored. No port accepts a transfer while the logic behind it is in reset.

APB
---

APB4 completer, 32-bit, in the ``pclk`` domain. Ports: ``apb_psel``, ``apb_penable``,
``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``,
``apb_pprot[2:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``. ``pprot`` is not
checked. Write data bits outside the register fields below, and the strobes of byte lanes 2 and 3,
which hold no field, are accepted and ignored. ``pready``, ``pslverr`` and ``prdata`` come from
registers. An access that the ``pclk`` domain answers alone completes in its first access cycle,
without a wait state. Such an access whose setup phase ends on the first ``pclk`` edge that
samples ``presetn`` high completes after two wait states, and one whose setup phase ends on the
next edge completes after one.

.. list-table::
   :header-rows: 1

   * - access
     - completes
     - ``pslverr``
     - effect
   * - read or write of ``CTRL`` or ``STATUS``
     - without a wait state
     - 0
     - writes update only the fields whose byte lane ``pstrb`` enables
   * - read of ``INVALIDATE``
     - without a wait state
     - 0
     - reads zero
   * - write of ``INVALIDATE`` with bit 0 or ``pstrb[0]`` clear
     - without a wait state
     - 0
     - none
   * - write of 1 to ``INVALIDATE`` (``pstrb[0]`` set)
     - once the core has done the invalidate
     - 1 while ``STATUS.CORE_RESET`` is set
     - every translation entry cleared and every outstanding MMU request marked
   * - read of a counter
     - once the core has answered
     - 1 while ``STATUS.CORE_RESET`` is set
     - the counter as it was when the core took the request, on the third or fourth ``clk``
       edge after the ``pclk`` edge that ends the setup phase, or zero with ``pslverr``
   * - write of a counter
     - without a wait state
     - 0
     - ignored
   * - any other offset, including one that is not a multiple of 4
     - without a wait state
     - 1
     - reads zero, writes ignored

An access that needs the core completes at once with ``pslverr`` while
``STATUS.CORE_RESET`` is set, and one already waiting completes with ``pslverr`` when
``STATUS.CORE_RESET`` becomes set. The answer of the core comes about 8 ``clk`` cycles after
the request has crossed, plus the crossings in both directions. A second ``INVALIDATE``
request waits in the core until the first is done.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CTRL
     - read/write
     - 0x0000_1003
     - [0] PORT_EN: the request ports may take requests (byte lane 0); [1] COUNT_EN: the
       counters count (byte lane 0); [12:8] TIMEOUT_EXP: exponent e of the frozen-ray
       time-out (byte lane 1), see the specification (Faults and replay, Resolution and
       time-out). Other bits read zero.
   * - 0x004
     - INVALIDATE
     - write
     - 0
     - [0] writing 1 clears every translation entry; reads zero
   * - 0x008
     - STATUS
     - read, [1] write 1 to clear
     - 0, or 0x0000_0004 while the core is in reset
     - [0] INV_PENDING: an invalidate that the core has taken is not yet done, which reads
       zero after a write of 1 to ``INVALIDATE`` has completed; [1] SPILL_ERROR: a spill beat
       was dropped while the core was out of reset, cleared by writing 1 with byte lane 0. A
       beat dropped up to eight ``pclk`` cycles before the edge that ends the setup phase of a
       clearing write may be cleared or kept, and one dropped after that edge always sets the
       bit; [2] CORE_RESET: the core is in reset, as seen through two ``pclk`` flops
   * - 0x010
     - HITS
     - read
     - 0
     - lookups that hit in a bank
   * - 0x014
     - BANK_MISSES
     - read
     - 0
     - lookups that missed in a bank, new misses and merges alike
   * - 0x018
     - XLATE_MISSES
     - read
     - 0
     - fetches from the pipe ports and replays that missed the translation cache in stage 1 and
       then took a response directly, took a queue entry, moved to the side register or were
       frozen again, each counted once; re-entries are not counted
   * - 0x01C
     - FAULTS
     - read
     - 0
     - requests frozen, a replay frozen again counted again
   * - 0x020
     - REPLAYS
     - read
     - 0
     - stack returns granted; a faulted request resolved before it was frozen is not counted
   * - 0x024
     - PARITY_ERRORS
     - read
     - 0
     - ways with a parity error, valid or not, read by lookups (up to two a lookup); fill
       reads are not counted

The counters belong to the core and are cleared by ``rst_n``. They wrap at 2^32 and count
only while ``CTRL.COUNT_EN`` is set, as synchronized into the core. A front event is counted
two cycles after it occurs. A translation miss and a refreeze occur in stage 1, a freeze from
the translation miss queue in the cycle in which the request leaves the queue, and a stack
return in the cycle of its grant. A bank event (hit, miss, parity error) is counted three
cycles after the lookup's stage 4. Waiter returns and fill bubbles are not counted.

Scan
----

``scan_en`` selects shift mode. ``scan_in[20:0]`` and ``scan_out[20:0]``: chains 0 to 15 are
the banks' (bank k has chains 4k to 4k+3), chains 16 to 19 the top's ``clk`` chains and chain
20 the ``pclk`` chain. In the RTL the scan outputs are tied low, and the chains are stitched
after placement.

Ordering and collisions
-----------------------

The table gives the outcome wherever requests meet on one address or resource. Where it says
that the order is free, a check must accept every order listed. In every case each fetch still
ends in exactly one of the outcomes given under Returns, with the node at the translation in
force.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Both pipes present a fetch to one bank in one cycle.
     - Both are served. One is granted in that cycle and the other no earlier than the next, so
       its first beat comes at least one cycle later than that of an uncontended hit. The
       priority alternates between the pipes from one such collision to the next, counting
       only cycles in which both fetches could be granted. Pipe 0 goes first at the first
       collision after reset.
   * - Two fetches miss on one line.
     - Exactly one L1 request is sent for the line. The second fetch merges into the first one's
       entry while that entry is live, or hits once the line's tag is written. Both fetches
       receive the node. A merge counts in ``BANK_MISSES`` like a new miss, and a hit counts in
       ``HITS``. The order of the two returns is free.
   * - Two fetches miss on different lines of one set.
     - Each sends its own L1 request. The fills may arrive in any order, and each is written
       after its own two beats. Each fill reads the set afresh and replaces one way, chosen as
       the specification gives (Bank, Tags, parity and replacement). Neither fill damages the
       other way. Both fetches receive their nodes, and every later fetch of either line, or of a
       line still in the set, returns the right node whether it hits or misses.
   * - A fetch is looked up while its set is being filled.
     - The lookup falls before the fill's first bubble or after its second, never between, and
       which of the two is free. Before, it sees the tags as they were, and a fetch of the line
       being filled merges into its entry. After, it sees the new tags, and a fetch of the line
       just evicted misses and is fetched again. The node returned is right in every case.
   * - A spill beat is offered while a stack is read from the spill SRAM.
     - ``spill_ready`` is low for the two cycles given under Spill, so the beat waits with
       ``spill_valid`` held and is taken after them. No beat is lost and no stack is mixed with
       another.
   * - A node for a waiter after a fill, a stack return or a fault notice competes with a
       pipe's hits for its return bus.
     - Lookups go first, and the other returns take the cycles that lookups leave free. One
       that has waited 8 cycles holds every lookup of its pipe, whose ``ready`` falls, until it
       is granted. A waiter that has waited 8 cycles also holds the other pipe's lookups to its
       bank. The order of returns for different rays is free.
   * - Both pipes' fetches miss in translation in one cycle with few queue entries free.
     - Pipe 0's fetch is considered first. Pipe 1's fetch counts one entry as taken whenever
       pipe 0's stage 1 is occupied. A fetch that gets no entry waits in its pipe's side
       register with the pipe's ``ready`` low, and is looked up again once two entries are free.
       Which fetch waits is visible only as timing, and both end in their outcomes.
   * - More than 38 fetches wait for fault resolution.
     - The 32 frozen-ray entries and 6 translation miss queue entries hold 38. A 39th leaves
       only the entry that replays may take, so every later fetch from a pipe port that misses
       in translation waits in its pipe's side register, and that pipe takes no request, until
       a slot is resolved.
   * - A fetch is in stage 1 for page P in the cycle in which P's MMU response is taken. A fetch
       transferred at its pipe port on the edge on which the response is valid at the MMU port
       is in that case.
     - The fetch takes the response's frame, or its fault, directly. It joins no group and sends
       no second MMU request. Fetches for P in earlier cycles join P's request, and those in
       later cycles hit the new translation entry, or miss again after a fault.
   * - Slot s is resolved before the ray's stack arrives, or between its two beats.
     - The ray's entry is marked resolved. After the second beat is taken, the stack returns to
       the pipe, and then the fetch is replayed.
   * - Slot s is resolved after the stack is in.
     - The stack returns to the pipe, and then the fetch is replayed.
   * - Slot s is resolved while a faulted fetch still waits for a frozen-ray entry.
     - The fetch is replayed without a fault notice. The pipe sends no stack and receives only
       the node, or a fault notice if the page faults again.
   * - Slot s is resolved at the fault-resolution port in the same cycle as the fault response
       that names s at the MMU port.
     - The fetches answered by that response are marked resolved with it. Each is replayed,
       either at once without a fault notice or after a notice and its stack, and which of the
       two is free.
   * - Slot s is resolved before the fault response that names s.
     - This breaks the rule for the fault buffer under Fault resolution, and the resolution
       does not reach the fetch. Once the ray's stack is in, the ray is replayed after the
       time-out in ``CTRL``.
   * - A replayed fetch faults again.
     - It is frozen again, with the new slot and a new fault notice, and the pipe sends the
       stack again. This repeats until the fetch ends in its node.
   * - An ``INVALIDATE`` is written while MMU requests are outstanding.
     - Every translation entry is cleared, and every MMU request outstanding at that moment is
       marked. The response to a marked request is taken but not used. It fills no entry, and
       the fetches waiting on it, and a fetch for its page in stage 1 in the cycle of the
       response, send a new MMU request for the page. A fetch transferred after the
       ``INVALIDATE`` write has completed uses only translations from MMU requests sent after
       the invalidate. A fetch in flight during the invalidate may use the old or the new
       translation.
   * - ``CTRL.PORT_EN`` is cleared while the pipes are issuing.
     - ``pipeN_req_ready`` falls within four ``clk`` cycles after the APB write completes, and a
       transfer in those cycles is taken as usual. Every fetch already taken completes, including
       its translation misses, fault notices, stack returns and replays. The spill port keeps
       taking stacks. Setting the bit again raises ``ready``.
   * - An APB access is made while the core is in reset.
     - ``CTRL`` and ``STATUS`` are read and written as usual, and a ``CTRL`` write takes effect
       when the core leaves reset. A counter read or an ``INVALIDATE`` write completes at once
       with ``pslverr`` and read data zero while ``STATUS.CORE_RESET`` is set. One that was
       already waiting for the core completes with ``pslverr`` when ``STATUS.CORE_RESET`` is set.
       ``STATUS.CORE_RESET`` follows the core's reset with a delay of at most three ``pclk``
       cycles, so an access in the first cycles after ``rst_n`` is released can still receive
       ``pslverr``.
   * - ``rst_n`` is asserted while transfers are in flight.
     - A transfer on any edge at which ``rst_n`` is low is void on both sides, because the other
       side is reset by the same ``rst_n`` (see Reset contract). From the fourth ``clk`` edge
       after ``rst_n`` falls, every ``valid`` and ``ready`` output of the ``clk`` domain is low,
       and every other input of the ``clk`` domain is ignored. Responses, fills, resolutions and
       credit pulses that arrive in reset are lost.
   * - ``rst_n`` is released.
     - The request ports (with ``CTRL.PORT_EN`` set) and the spill port become ready between 128
       and 144 ``clk`` cycles after the release, and a fetch in the first cycle of ``ready`` is
       taken as usual. Because the block holds no credit until the pipe sends it, that fetch
       waits in stage 1 for the pipe's first credits.
   * - ``presetn`` is asserted or released.
     - The ``clk`` domain is not disturbed, apart from taking the reset value of ``CTRL``.
       ``pready`` is low while the APB logic is in reset. An access in the first cycle after
       ``presetn`` is released waits until the APB logic has left reset, at most three ``pclk``
       cycles, and then completes as at any other time.

The minimum length of each reset is given in the specification (Resets).

Bank partition boundary
-----------------------

``rtm_bank`` is placed four times as ``u_bank0`` to ``u_bank3``, and bank k holds the lines
with line[1:0] equal to k. Every output comes straight from a register, and every input
except the clock, reset and scan is registered inside before use. Times are counted from the
cycle in which ``req_valid`` is high.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; core reset from a spine register, registered again inside
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan; ``scan_out`` is tied low until the chains are stitched
   * - ``req_valid``
     - in
     - 1
     - a granted lookup or bubble, from the bank's crossbar register
   * - ``req_kind``
     - in
     - 2
     - 0 lookup, 1 first fill bubble, 2 second fill bubble, 3 waiter bubble; kind 2 always
       follows kind 1 in the next cycle
   * - ``req_pipe``, ``req_ray``
     - in
     - 1, 7
     - the requester; for a waiter bubble, ``req_pipe`` names the pipe whose waiter is
       returned; ignored for fill bubbles
   * - ``req_set``, ``req_tag``
     - in
     - 7, 25
     - line[8:2]; {frame, line[9]}; ignored for bubbles
   * - ``ask_fill``
     - out
     - 1
     - one pulse for each completed fill line, one cycle after its beat 1 is in the bank's
       fill register; asks for two consecutive bubbles
   * - ``ask_waiter``, ``ask_pipe``
     - out
     - 1, 1
     - one pulse asks for one waiter bubble on that pipe, at most one a cycle
   * - ``credit_entry``, ``credit_waiter``
     - out
     - 2, 2
     - miss-queue credits (0 to 2) and waiter credits (0 or 1) given back, 3 cycles after
       ``req_valid`` of the lookup or waiter bubble that frees them, or in the cycle after an
       entry is released
   * - ``ret_valid``, ``ret_pipe``, ``ret_ray``, ``ret_data``
     - out
     - 1, 1, 7, 512
     - the bank output register: a node for a hit or a waiter bubble, 4 cycles after
       ``req_valid``
   * - ``miss_valid``, ``miss_entry``, ``miss_line``
     - out
     - 1, 3, 32
     - one pulse for each new miss, 3 cycles after ``req_valid``; ``miss_line`` is
       {frame, line[9:2]}
   * - ``fill_valid``, ``fill_entry``, ``fill_beat``, ``fill_data``
     - in
     - 1, 3, 1, 256
     - a fill beat for an entry; beat 0 of an entry comes before its beat 1. ``fill_valid``
       is low in every cycle in which the bank is in reset
   * - ``init_done``
     - out
     - 1
     - the tags have been invalidated after reset
   * - ``count_hit``, ``count_miss``, ``count_parity``
     - out
     - 1, 1, 2
     - events for the counters, 3 cycles after ``req_valid`` of a lookup; parity counts the
       ways with an error in that lookup

A bank gives back at most one waiter credit a cycle, since its stage 4 holds either one lookup
or one waiter bubble. ``credit_waiter`` carries the number of waiter credits given back as an
unsigned count, which the scheduler adds to its waiter credit for that bank, and is two bits
wide like ``credit_entry``. Only 0 and 1 occur, so bit 1 is always 0. In the synthesized netlist
of each bank copy bit 1 is driven by a tie cell, and it has no timed path.
