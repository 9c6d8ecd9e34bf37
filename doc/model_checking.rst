Model checking
==============

Two Murphi models check the protocols that the block keeps. ``model/freeze.m`` follows the
messages of translation, freeze, spill, resolution and replay between the pipes, the
translation block, the MMU and the fault buffer. ``model/bank.m`` steps one bank and its
scheduler cycle by cycle, with the tag SRAM, the data SRAMs, the miss queue, the fill buffer
and the waiter list. Both are written at the smallest size at which requests collide.

``make model`` runs ``model/run.sh``, which translates each model with rumur (Debian package
``rumur``), compiles the verifier with ``gcc -O2 -mcx16``, runs it with four threads and a
limit of 300 seconds, and fails if a model finds an error or does not finish. It also builds a
copy of each model with one rule switched off and fails unless that copy gives a
counterexample. The output is kept in ``build/model/``. The target is not part of CI.

Freeze and replay model
-----------------------

Three rays share two pipes (ray r belongs to pipe r mod 2) and issue fetches to two pages.
Page 0 starts mapped to frame 0 and page 1 unmapped. The block holds one stage-1 register and
one side register for each pipe, a translation cache with one entry for each page, a
translation miss queue of three entries, and two frozen-ray entries. A replay may take the
last free queue entry, a request that misses takes one only while two are free, and a request
that takes a fault directly in stage 1 takes one only while three are free. The MMU answers in
order with at most two requests outstanding, and reads the page table at any time between
taking a request and answering it. The fault buffer has two slots
and resolves a slot, mapping its page to either frame, only after every response that names
the slot has been delivered. The operating system may remap a mapped page to the other frame
at any time and then write INVALIDATE.

The model contains the rules of the specification (Translation, faults and replay) and these:

* A stage-1 request for the page of the response being taken in the same cycle takes the
  response's frame directly, or its fault, unless the response is marked by an invalidate.
* The side register re-enters stage 1 when a queue entry is free. It never moves into the
  queue directly.
* A replay keeps its frozen-ray entry until it is granted to a bank. A replay that faults
  again, in the queue or directly in stage 1, goes back to its own entry with the new slot,
  its stack marked absent, and a new fault notice.
* A frozen ray whose stack is in may be replayed by the time-out at any time.
* A fault response and the resolution of its slot may arrive in the same cycle.

A return bus delivers each return to the pipe in the cycle of its grant, which keeps the
order of grants. The pipe side of the model treats every return that its ray does not expect
as an error.

The model checks:

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - data
     - every node return carries the frame that the page has, unless an invalidate is still
       pending
   * - order
     - a stack return comes only to a ray that has spilled its stack, and a node only to a ray
       whose fetch is waiting or whose stack has returned
   * - ownership
     - a ray holds at most one frozen entry and one queue entry, every frozen or replaying ray
       holds its frozen entry, every fetch in flight is held somewhere, a finished fetch holds
       nothing, and a spilled stack finds its entry
   * - queue
     - requests that are not replays never hold the entry kept for replays
   * - deadlock
     - from every reachable state, a state with every ray idle can be reached, and no state is
       without a successor

Bank model
----------

One set with two ways holds three lines. The miss queue and fill buffer have two entries
(FILL_DEPTH 2) and the waiter list four. The scheduler holds the bank credits, two for entries
and four for waiters, and grants in each cycle a lookup, the first or second fill bubble, a
waiter bubble or nothing. The second fill bubble always follows the first. The L1 may
complete a fill for a waiting entry in any cycle.

The pipeline follows the specification (Request pipeline, Bank). A lookup reads the tags at the
end of its stage 3, compares in stage 4 against the ways and against every valid miss-queue
entry, and reads data at the end of stage 4. The first fill bubble reads the set, and the
second writes the set back with the victim chosen from that read (an invalid way first, else
the LRU way) and writes the data one cycle later. A waiter bubble reads the node from its
entry in stage 4 and removes the waiter. An entry is released when it has no waiter and its
data write is two cycles old, but not in a cycle in which a stage-4 lookup matches its line.

The model checks:

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - tag against data
     - every valid way holds the data of the line in its tag, except in the cycle of its data
       write
   * - one line, one place
     - no line is in both ways, no line is held by two entries, and no requested line is in
       the tags
   * - credits
     - credits plus lookups in flight never exceed the free entries and free waiters, so every
       lookup finds an entry and a waiter
   * - data
     - every node returned, for a hit or a waiter, is the line that was looked up
   * - waiters
     - every waiter points to a valid entry for its own line
   * - deadlock
     - from every reachable state, the bank can drain with every credit returned

Results
-------

The runs below used four threads. A run that ends in a counterexample stops at a point that
depends on thread timing, so its state count varies.

.. list-table::
   :header-rows: 1

   * - run
     - expected
     - result
     - states
     - time
   * - ``freeze``
     - pass
     - pass
     - 690,570
     - 35 s
   * - ``freeze_queue4``
     - pass
     - pass
     - 631,718
     - 40 s
   * - ``bank``
     - pass
     - pass
     - 1,940
     - below 1 s
   * - ``freeze_no_same_cycle``
     - counterexample
     - liveness violated
     - about 950,000
     - 50 s
   * - ``freeze_no_marked_exception``
     - counterexample
     - data assertion
     - under 1,000
     - below 1 s
   * - ``bank_no_entry_free_rule``
     - counterexample
     - waiter invariant
     - under 2,000
     - below 1 s

Counterexamples
---------------

Each counterexample below is a directed testbench case.

Same-cycle rule removed. A re-entered request of ray 1 for page 1 sits in stage 1 when the
response for page 1 is taken. It compares against the entries of the cycle before, misses, and
joins the group that the response has just released. No further response for page 1 comes, so
ray 1 never finishes. The testbench places a request for the page in stage 1 in each cycle
around the response, for a frame and for a fault.

Marked exception removed. Rays 0 and 1 fetch page 0, mapped to frame 0. Ray 1 misses and
sends the MMU request, and the MMU reads frame 0. Page 0 is then remapped to frame 1 and the
invalidate completes, marking the request. When the response is taken, ray 0 is in stage 1
for page 0, takes frame 0 directly and reads the old node after the invalidate is done. The
testbench writes INVALIDATE while a request is outstanding and holds a request for the same
page in stage 1 in the response cycle, and expects a new MMU request for the page.

Entry-release rule removed. Line L (entry 1) is filled and its waiters wait for bubbles. A
later miss to line N fills and evicts L from the set. A lookup for L then reads the tags,
misses, and in stage 4 matches entry 1 in the cycle in which entry 1 returns its last waiter
and is released. The new waiter is left on a free entry, and its node is never returned. The
bank unit test builds this at every ``FILL_DEPTH`` from 2 to 6 by holding back the waiter
bubble of the evicted line, and then sends a lookup for it so that its stage 4 falls in each
of four cycles around the release of its entry.

Decisions
---------

The models needed these rules where the specification left a choice, and the specification
states each of them.

* A translated request that re-enters stage 1 keeps its miss-queue entry until its lookup
  ends. If it misses again, the same entry asks again, so a re-entry never needs a free entry
  or a side register.
* A response marked by an invalidate is not entered, and the requests waiting on it re-enter
  stage 1, for a frame and for a fault alike. Their lookups miss and send a new MMU request.
* A re-entered request that takes a fault directly in stage 1 becomes a faulted request in
  its own queue entry. A pipe request that takes a fault directly and finds no entry open to it
  is handled as a translation miss. It stays in stage 1, and its own lookup sends it to the
  queue or to the side register. Its new MMU request names the same slot while the slot is
  unresolved, so the fault buffer cannot resolve the slot before that request's fault arrives.
* When the last fault response for a slot and that slot's resolution are taken in one cycle,
  the response is applied first. The requests that it faults are then resolved at once, and
  a faulted request resolved before it was frozen re-enters stage 1 without a notice.
* The side register re-enters stage 1 only while two queue entries are free, which is when
  its lookup can take one.
* A fetch may still be served with the old frame while INVALIDATE is pending. Every fetch that
  reaches stage 1 after the invalidate is done uses the new mapping.
* In the bank, a waiter is removed in its bubble's stage 4, where the node is taken from the
  entry into the output register. Credits are given back in the cycle in which the entry is
  released or the waiter removed. The RTL reports them one cycle later, from a register.

These findings bear on rules of the specification:

* With the entry kept for replays removed, neither model size (three queue entries with two
  frozen entries, or two with one) deadlocks. A resolution releases faulted requests that are
  still in the queue, and the fault buffer always resolves, so the queue always drains. The
  kept entry serves progress while resolution is slow, not deadlock freedom under the stated
  fault-buffer rule.
* The thresholds do not keep faulted requests out of the entries open to misses. A group that
  an MMU response faults stays in its own entries and can hold every entry that a miss may
  take. New misses then wait in the side registers until those requests are frozen or
  resolved. At the model's size this delays them. In the design, once more than 38 fetches
  wait on faults, it stops them until a slot is resolved (Paaliaq-RTM interface, Ordering and
  collisions).
* In the bank, removing the rule that the data write be two cycles old gives no error. Every
  entry has a waiter from its allocation, and a waiter bubble reaches stage 4 at least two
  cycles after the data write, so the condition always holds when the last waiter leaves. The
  RTL therefore does not check it.

What each model leaves out
--------------------------

The freeze model leaves out the banks. A grant returns the node at once, and return slots,
pipe credits, bank admission and the 8-cycle rule are not modelled. Sources that compete for
stage 1 are taken in any order rather than by priority. A stack is one spill message, and the
spill SRAM's single port is not modelled. The translation cache holds one entry for each page,
and replacement is modelled as losing every entry at any time. Queue, MMU bound, slots and
frozen entries are smaller than in the design (three, two, two and two against eight, four,
32 and 32). A page is never unmapped by the operating system, so a page faults again only
through a time-out replay. With unmapping the model took about 400 seconds, over the limit. Three
paths are never taken at this size. A replay always finds a free queue entry, because the
other two rays hold at most two, so it never waits in its frozen entry for one. A pipe request
never takes a fault directly into the queue, because the request that asked for the page
still holds an entry when the response comes, so at most two entries are free. A second run
with four queue entries covers that path, but there the side register is never used. Three
rays cannot hold both frozen entries and the queue entries open to misses and still leave a ray
to issue, so in neither run does a new miss have to wait for a resolution. Resets are not
modelled.

The bank model has one set, three lines, one pipe and FILL_DEPTH 2. It leaves out tag parity
errors, the crossbar register stage, the L1 request port and its ids (both fill beats arrive as
one event at any time after the miss), the return bus and the spine, and the reset
initialization of the tags. A waiter bubble is granted for a named waiter, whereas the bank
chooses the oldest itself, and fills are served in any order rather than in the order asked.
The bank's asks are not modelled, since the scheduler sees the ready waiters and filled entries
directly. The data of a line is modelled as the line's name.
