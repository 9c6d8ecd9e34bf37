Design review
=============

The plan was reviewed before any design work by engineers who had no part in it and who had only
the requirements and the plan. Each finding below was shown with a concrete failing case. R1 to
R12 were found in that first review. R13 to R17 were found when the translation, freeze and bank
rules were reviewed again, and their fixes are part of the specification. Testbench runs are
named as in the specification (Verification), and the Murphi models are the freeze model and the
bank model.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The tag SRAM has no write mask. Set s holds {A, B}. Misses X and Y each keep a copy of the
       set and take different victims, and Y's fill then writes back B's stale tag over X's way.
       Way 1 then names B but holds X's data.
     - high
     - A fill takes two consecutive bubbles. The first reads the set, and the second writes it
       back with only the victim way replaced and writes the data in its stage 4.
     - testbench run 'misses' (two misses in one set with different victims, then fetches of
       all three lines), bank unit test, bank model (tag against data)
   * - R2
     - A stop threshold reaches the scheduler a cycle late, and a fourth miss finds no entry. At
       ``FILL_DEPTH`` 2 the threshold is never met and both pipes hang.
     - high
     - The scheduler keeps bank credits, ``FILL_DEPTH`` for entries and 2 x ``FILL_DEPTH`` for
       waiters, taken at grant and given back on hit, merge or free. Bubbles need no credit.
     - bank unit test at ``FILL_DEPTH`` 2, 4 and 6 with every entry and waiter busy, testbench
       run 'misses', bank model
   * - R3
     - Eight misses to page A fill the translation miss queue, and a miss to page B holds stage
       1, which A's eight requests need to re-enter. In a fault storm, queue entries wait for
       frozen entries, which wait for replays, which need queue entries.
     - high
     - A pipe request that finds the queue full moves to a side register of its pipe. Entries
       are kept for requests that have not faulted and for replays (see R16). A replay that
       finds no entry stays in its frozen entry and tries again.
     - testbench runs 'xlate' (nine pages missing at once) and 'faults' (40 rays faulting and
       resolving), freeze model (deadlock)
   * - R4
     - With ``rst_n`` asserted alone, an MMU response to a request sent before the reset is
       entered as the frame of a new request, a stale L1 fill lands in a new entry, and a credit
       pulse in the first cycle after reset is lost.
     - high
     - ``rst_n`` is the core reset of the ray unit, and the pipes and the logic facing the block
       are reset with it. Inputs in reset are ignored, and the pipes send credits only after
       seeing ``ready`` high. The interface manual and the integration notes state the contract.
     - testbench run 'resets' (each reset alone and both together in mid-traffic, a credit pulse
       in each cycle around the end of reset)
   * - R5
     - The MMU response for page P is taken and P's group released in cycle t. A stage-1 request
       for P in cycle t misses and joins the finished group, and waits forever.
     - high
     - In the response cycle a stage-1 request for that page takes the frame or fault directly,
       and the group accepts no joins.
     - testbench run 'xlate' (a request for P in stage 1 in each cycle around P's response),
       freeze model
   * - R6
     - A request is answered with fault for slot 5 in the cycle in which slot 5 is resolved. It
       takes the slot only as the response is applied and stays frozen.
     - medium
     - A resolution also marks a fault response for its slot taken in the same cycle. The fault
       buffer resolves a slot only after every response naming it. A frozen ray whose stack is
       in is replayed after a time-out.
     - testbench run 'faults' (resolution in the response cycle, time-out with a short
       ``CTRL.TIMEOUT_EXP``)
   * - R7
     - A pipe issuing every other cycle reserves its return bus in every cycle, so a waiter's
       node after a fill never finds two free cycles.
     - medium
     - Waiter returns, stack returns and fault notices that have waited 8 cycles hold the
       pipe's next request.
     - testbench run 'misses' with both pipes issuing at full rate, watchdog on every fetch
   * - R8
     - Set 5 holds X (good) and W (parity error). A fetch of X is handled as a miss, and X is
       filled into the other way. Both ways then hold X.
     - low
     - A lookup that matches a good way hits. The error is counted and the failing way becomes
       the victim.
     - testbench run 'misses' (tag upset injected through the tag SRAM model), bank unit test
   * - R9
     - Bank sinks at 500 to 580 ps and port registers near 595 ps exceed 595 ps once the 5%
       derate is applied (609 and 625 ps).
     - high
     - Insertion delay is the derated late arrival, and skew the spread after common-path
       credit. The nominal window becomes 510 to 565 ps, with a trunk of about 240 ps, bank
       trees of 290 +/- 20 ps and port registers at 545 to 565 ps.
     - flat timing script (insertion and skew at every flop and SRAM clock pin of both levels)
   * - R10
     - With a 100 ps skew window, a bank output straight from a register needs 113 ps of minimum
       delay against 28 ps of clock-to-output at FF, about 7,000 hold cells a bank.
     - medium
     - Spine registers facing a bank are clocked from its branch and balanced to its port
       registers within 15 ps. About one hold cell a bit remains and is counted in the bank.
     - flat hold at FF across both levels, hold-cell count per bank in the run records
   * - R11
     - An 8 um pin channel beside each data SRAM holds 314 um2, but the fill buffer at
       ``FILL_DEPTH`` 6 needs 376 um2 there besides the escapes of 266 pins.
     - medium
     - The channels hold only pin escapes and the hold cells of the SRAM inputs. The fill buffer
       lies in the strip south of the SRAM row.
     - bank placement at the chosen ``FILL_DEPTH``, with its congestion map and layout picture
   * - R12
     - A bank outline of 128.5 x 132.3 um is at 52.8%, not 52%.
     - low
     - The bank becomes 129.7 x 133.2 um and the top 359.4 x 276.4 um, both recomputed after the
       first synthesis.
     - floorplan check script (utilization, aspect, channel widths) on the placed design
   * - R13
     - An ``INVALIDATE`` is written while the request for page P is outstanding. The response
       is marked and not entered, but a stage-1 request for P in the response cycle takes its
       frame under the rule of R5 and uses a translation from before the invalidate.
     - high
     - A request never takes the frame of a marked response. It is handled as a translation
       miss and gets a new MMU request, like the requests waiting on the marked one.
     - testbench run 'xlate' (invalidate with requests outstanding and a request in the
       response cycle), freeze model
   * - R14
     - Line N is filled and then evicted again while its entry still has a waiter to return. A
       lookup of N misses in the tags and matches the entry in stage 4 in the cycle in which the
       entry is freed. It becomes a waiter of a free entry and is never answered.
     - high
     - An entry is not freed in a cycle in which a stage-4 lookup matches it. The lookup merges
       into the live entry, which is freed after that waiter has been returned.
     - bank model (which finds the case when the rule is removed), bank unit test, testbench run
       'misses'
   * - R15
     - A request waits in the side register for page P. In the cycle in which P's response is
       taken, a queue entry frees and the request moves into the queue and joins P's group,
       which has just been released, and waits forever.
     - high
     - The side register never moves into the queue directly. When an entry is free, its
       request re-enters stage 1 for a new lookup, which the rule of R5 covers.
     - freeze model, testbench run 'xlate'
   * - R16
     - With the frozen-ray table full, faulted requests fill the translation miss queue. A
       resolved replay then misses in translation and finds no entry, and the faulted requests
       wait for frozen entries that only replays can free.
     - high
     - One queue entry is kept for replays only, besides the two kept for requests that have not
       faulted. A replay keeps its frozen-ray entry until its translation succeeds, and a repeat
       fault returns it to its own entry.
     - freeze model (deadlock), testbench run 'faults' (more faulting rays than frozen-ray
       entries)
   * - R17
     - A replay meets a fault response for its page in stage 1 and takes the fault directly. It
       holds a frozen-ray entry already, still marked resolved with its stack in, so it would
       either look for a second entry or be replayed at once without the pipe's stack.
     - high
     - The replay is frozen again in its own entry with the new slot, its stack marked absent
       and a new fault notice.
     - freeze model, testbench run 'faults'
   * - R18
     - Findings of the model checking.
     - pending
     - pending
     - freeze model and bank model, run by ``make model``
