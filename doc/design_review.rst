Design review
=============

The plan was reviewed before any design work by engineers who had no part in it and who had only
the requirements and the plan. Each finding below was shown with a concrete failing case. R1 to
R12 were found in that first review. R13 to R17 were found when the translation, freeze and bank
rules were reviewed again, and R18 by the model checking. R19 to R29 were found when the clock
was planned again as one structure through both levels (Specification, Clocks), by a reviewer
who had only the requirements and the clock plan. R30 to R35 were found when the clock budget was
restated on the measured early and late difference below the divide (Specification, Clocks), by a
reviewer with no part in that change, who worked the arrivals of run 53 through both levels at
SS, TT and FF. R36 to R39 were found by a reviewer with no part in it when the
bank's clock came to be balanced after routing by threshold-voltage swaps of its clock cells,
against the plan's clock cells in LVT (Specification, Clocks, Structure). R40 to R44 were found
by a reviewer with no part in it when the top's clock came to be balanced after routing in the
same way, who timed trial 56a and run 55 one corner and one mode a session, flat and level by
level. R45 to R48 were found when the constraints and the project's own checks were held
against the requirements and against the specification's own derivations, and worked through
with the arrivals of run 58. R49 and R50 were found in the sign-off and reports of run 60. Their fixes are part of the specification. Testbench runs are named by their argument in ``tb/runs.txt`` (for example
``test=misses``, run by ``tests/bench/run.sh``). The unit tests are run by
``tests/bank/run.sh``, ``tests/front/run.sh`` and ``tests/spine/run.sh``, and the freeze and
bank models by ``make model``, with the counterexamples given in the model-checking notes (Model
checking, Counterexamples). A flow run or script marked pending has not been made yet.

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
     - ``test=misses`` (two misses in one set with different victims, then fetches of all
       three lines), bank unit test (victims), bank model (tag against data)
   * - R2
     - A stop threshold reaches the scheduler a cycle late, and a fourth miss finds no entry. At
       ``FILL_DEPTH`` 2 the threshold is never met and both pipes hang.
     - high
     - The scheduler keeps bank credits, ``FILL_DEPTH`` for entries and 2 x ``FILL_DEPTH`` for
       waiters, taken at grant and given back on hit, merge or release. Bubbles need no credit.
     - bank unit test at ``FILL_DEPTH`` 2 to 6 (every entry and waiter busy), spine unit
       tests at ``FILL_DEPTH`` 2, 4 and 6, ``test=misses`` (every entry and waiter of each bank
       busy), bank model (credits)
   * - R3
     - Eight misses to page A fill the translation miss queue, and a miss to page B holds stage
       1, which A's eight requests need to re-enter. In a fault storm, queue entries wait for
       frozen entries, which wait for replays, which need queue entries.
     - high
     - A pipe request that finds no queue entry open to it moves to a side register of its
       pipe. Queue admission leaves entries for replays (see R16 and R18). A replay that finds
       no entry stays in its frozen entry and tries again.
     - ``test=faults`` (nine pages missing behind eight misses to one page, 40 rays
       faulting), front unit test, freeze model (deadlock)
   * - R4
     - With ``rst_n`` asserted alone, an MMU response to a request sent before the reset is
       entered as the frame of a new request, a stale L1 fill lands in a new entry, and a credit
       pulse in the first cycle after reset is lost.
     - high
     - ``rst_n`` is the core reset of the ray unit, and the pipes and the logic facing the block
       are reset with it. Inputs in reset are ignored, and the pipes send credits only after
       seeing ``ready`` high. The interface manual and the integration notes state the contract.
     - ``test=resets`` (each reset alone and both together in mid-traffic at the minimum
       lengths, with the pipe, L1, MMU and fault-buffer models reset as the contract states, and
       requests offered from the first cycle after reset), spine unit tests (APB crossing and
       resets at several ``pclk`` phases)
   * - R5
     - The MMU response for page P is taken and P's group released in cycle t. A stage-1 request
       for P in cycle t misses and joins the finished group, and waits forever.
     - high
     - In the response cycle a stage-1 request for that page takes the frame or fault directly,
       and the group accepts no joins.
     - ``test=faults`` (a request for P in stage 1 at offsets -5 to 5 around P's response,
       for a frame and for a fault), freeze model (counterexample without the rule)
   * - R6
     - A request is answered with fault for slot 5 in the cycle in which slot 5 is resolved. It
       takes the slot only as the response is applied and stays frozen.
     - medium
     - A resolution also marks a fault response for its slot taken in the same cycle. The fault
       buffer resolves a slot only after every response naming it. A frozen ray whose stack is
       in is replayed after a time-out.
     - ``test=faults`` (a resolution in the response cycle, four cases, and time-out
       replays with ``CTRL.TIMEOUT_EXP`` 5)
   * - R7
     - A pipe issuing every other cycle reserves its return bus in every cycle, so a waiter's
       node after a fill never finds two free cycles.
     - medium
     - Waiter returns, stack returns and fault notices that have waited 8 cycles hold the
       pipe's next request.
     - ``test=workload`` (misses mixed into full-rate hits, waiters competing for busy return
       buses), watchdog on every fetch in every run
   * - R8
     - Set 5 holds X (good) and W (parity error). A fetch of X is handled as a miss, and X is
       filled into the other way. Both ways then hold X.
     - low
     - A lookup that matches a good way hits. The error is counted and the failing way becomes
       the victim.
     - ``test=misses`` (tag upset in one set of every bank, injected through the tag SRAM
       model), bank unit test (parity)
   * - R9
     - Bank sinks at 500 to 580 ps and port registers near 595 ps exceed 595 ps once the 5%
       derate is applied (609 and 625 ps).
     - high
     - Insertion delay is the derated late arrival, and skew the spread after common-path
       credit. The nominal window becomes 510 to 565 ps, with a trunk of about 240 ps, bank
       trees of 290 +/- 20 ps and port registers at 545 to 565 ps.
     - flat timing script with insertion and skew at every flop and SRAM clock pin of both
       levels; the top's tree estimate put every sink at 511.6 to 592.5 ps in run 31. The window
       was derived again (R21 to R28). Run 49 (seventh full pass): insertion 607.4 ps at SS,
       skew 146.5 ps at SS, 108.8 at TT and 87.8 at FF. Run 53 (tenth pass): insertion 583.0 ps
       at SS, met; skew 114.8 ps at SS, 92.3 at TT and 79.9 at FF; skew at SS open
       (signoff/pending)
   * - R10
     - With a 100 ps skew window, a bank output straight from a register needs 113 ps of minimum
       delay against 28 ps of clock-to-output at FF, about 7,000 hold cells a bank.
     - medium
     - Spine registers facing a bank are clocked from its branch and balanced to its port
       registers within 15 ps. About one hold cell a bit remains and is counted in the bank.
     - flat hold at FF across both levels: +1.6 ps in run 49 (seventh full pass) and +0.0 ps
       with no endpoint below zero in run 53 (tenth pass), met at SS and TT as well; hold cells per bank counted in the first full pass: 7,091, most of them
       on shift paths and SRAM inputs inside the bank; 964 after global routing with scan
       chains kept together behind each clock gate (run 33); run 45's bank held 2,708, of which
       932 stand behind its input ports for its own minimum input delays and are not needed
       in flat timing (Specification, Sizes)
   * - R11
     - An 8 um pin channel beside each data SRAM holds 314 um2, but the fill buffer at
       ``FILL_DEPTH`` 6 needs 376 um2 there besides the escapes of 266 pins.
     - medium
     - The channels hold only pin escapes and the hold cells of the SRAM inputs. The fill buffer
       lies in the strip south of the SRAM row.
     - bank placement at ``FILL_DEPTH`` 6 with its layout picture (Implementation runs,
       First placement of the bank, overflow 0.099), and the routed bank with no overflow and
       no routing violation (run 23)
   * - R12
     - A bank outline of 128.5 x 132.3 um is at 52.8%, not 52%.
     - low
     - The bank becomes 129.7 x 133.2 um and the top 359.4 x 276.4 um, both recomputed after the
       first synthesis.
     - floorplan check script (``make bank-check``) on the placed bank, clean at 52.5%, and
       the same check on the placed top, clean at 1.301 and 9.99 um channels (run 24) and at
       1.301 and 9.93 um channels with the north banks on the die's track grids (run 37)
   * - R13
     - An ``INVALIDATE`` is written while the request for page P is outstanding. The response
       is marked and not entered, but a stage-1 request for P in the response cycle takes its
       frame under the rule of R5 and uses a translation from before the invalidate.
     - high
     - A request never takes the frame of a marked response. It is handled as a translation
       miss and gets a new MMU request, like the requests waiting on the marked one.
     - ``test=faults`` (invalidate with a request outstanding and a request in the response
       cycle), ``test=random`` (invalidates under traffic), freeze model (counterexample without
       the exception)
   * - R14
     - Line N is filled and then evicted again while its entry still has a waiter to return. A
       lookup of N misses in the tags and matches the entry in stage 4 in the cycle in which the
       entry is freed. It becomes a waiter of a free entry and is never answered.
     - high
     - An entry is not released in a cycle in which a stage-4 lookup matches it. The lookup
       merges into the live entry, which is released after that waiter has been returned.
     - bank model (counterexample without the rule), bank unit test (an evicted line meeting
       its entry's release), ``test=misses``
   * - R15
     - A request waits in the side register for page P. In the cycle in which P's response is
       taken, a queue entry frees and the request moves into the queue and joins P's group,
       which has just been released, and waits forever.
     - high
     - The side register never moves into the queue directly. When an entry is free, its
       request re-enters stage 1 for a new lookup, which the rule of R5 covers.
     - freeze model, ``test=faults`` (side registers in use behind a full queue)
   * - R16
     - With the frozen-ray table full, faulted requests fill the translation miss queue. A
       resolved replay then misses in translation and finds no entry, and the faulted requests
       wait for frozen entries that only replays can free.
     - high
     - A replay may take the last free queue entry, and a new miss must leave one. A replay keeps
       its frozen-ray entry until it is granted to a bank, and a repeat fault returns it to its
       own entry.
     - freeze model (deadlock, also with four queue entries), ``test=faults`` (40 rays
       faulting, more than the 32 frozen-ray entries)
   * - R17
     - A replay meets a fault response for its page in stage 1 and takes the fault directly. It
       holds a frozen-ray entry already, still marked resolved with its stack in, so it would
       either look for a second entry or be replayed at once without the pipe's stack.
     - high
     - The replay is frozen again in its own entry with the new slot, its stack marked absent
       and a new fault notice.
     - freeze model, ``test=faults``, ``test=random``
   * - R18
     - The plan keeps two queue entries for requests that have not faulted. A fault response
       turns the waiting requests of its group into faulted requests in their own entries, so
       faulted groups can hold every entry open to misses and the rule cannot be kept.
     - medium
     - The rule is replaced by admission thresholds. A replay may take the last free entry, a
       new miss must leave one and a fault taken directly in stage 1 must leave two. New
       misses wait in the side registers until the faulted requests are frozen or resolved.
       Once more than 38 fetches wait on faults, this stops them until a slot is resolved. The
       model shows that the entry left for replays helps progress but is not needed for
       deadlock freedom.
     - freeze model with three and with four queue entries (``make model``), ``test=faults``,
       ``test=random``
   * - R19
     - Spine registers are balanced to the bank's port registers at SS only. Their tap makes up
       about 140 ps with delay cells, whose share of the delay (0.75 to 0.8) is higher than the
       bank path's (about 0.6), so at FF the bank's register arrives 26 to 31 ps later and hold
       into the bank needs 33 to 42 ps of added delay a bit, not 10.
     - high
     - Offsets are taken up with clock buffers of the tree's sizes where they can be, and the
       balance, the tap arrivals and hold are reported at SS and FF (Clocks, Budgets). The hold
       repair runs on SS and FF together.
     - seventh full pass: flat hold met at SS, TT and FF (+1.6 ps at FF); hold buffers 14,754
       at the top; the balance at FF is not yet reported by tap
   * - R20
     - The hold allowance at the bank ports (38 ps, 10 ps added) counts OCV on one side only and
       mixes SS clock figures with the FF clock-to-output. With both clock paths below the leg
       end, FF binds: 45 ps against 28 ps, 16 to 20 ps a bit.
     - medium
     - The allowance is restated from both paths at FF (Budgets, Banks), and the hold cells are
       counted from it.
     - flat hold at FF (+1.6 ps, seventh full pass); the bank's hold cells are not yet counted
       again from the restated allowance
   * - R21
     - A latest sink at 560 ps on the estimate leaves 7 ps of insertion margin, and a routed
       leaf or branch that is 5 to 10 ps slower than estimated passes 595 ps.
     - high
     - The window is 510 to 550 ps on the tree stage's estimate, 17.5 ps under the limit.
     - flat insertion on the routed databases: 607.4 ps at SS in the seventh full pass, with the
       tree stage at 504 to 576 ps; open
   * - R22
     - SS binds only if every path has the same share of cell and wire delay. A bank path at
       0.58 and a top path at 0.74 give 80.7 ps of skew at FF against 78.8 ps at SS.
     - medium
     - Insertion, spread and skew are reported and judged at SS, TT and FF, and offsets are
       made with tree-sized buffers where possible.
     - flat timing at SS, TT and FF: skew 146.5, 108.8 and 87.8 ps (seventh full pass)
   * - R23
     - Tree means within 7 ps of the bank mean with a 30 ps spread each do not add up to the
       window: a top tree at +7 ps with its late end at 574.5 ps.
     - medium
     - The rule is every sink within 510 to 550 ps, which the tree stage prints.
     - the top's tree-stage arrival table (seventh full pass: top trees 528 to 573 ps, the bank
       view 504 to 576 ps)
   * - R24
     - 45 ps of slew at SS on the estimate gives 66 ps at TT after routing when the wire
       carries most of the slew and the routed RC is 1.5 times the estimate.
     - medium
     - Clock nets are held to 40 ps at SS on the estimate, to a span of 30 um with the driver,
       and long wires get repeaters.
     - sign-off clock slew at TT: 84.8 ps on 36 pins in the seventh full pass (run 48: 133.1 ps
       on 1,040); open
   * - R25
     - The port budgets count from the mean arrival and do not take off the port registers'
       own clock derate and offset: an output register 8 ps after the mean loses about 36 ps
       of the 583 ps.
     - medium
     - The constraints take the reference register's own early and late arrival, and from R45
       on every budget counts from the neighbours' clock (Specification, Budgets, Ports).
     - sign-off setup and hold at the ports at every corner (run 60)
   * - R26
     - In the ``shift`` mode a chain step from a ``pclk`` flop to a ``clk`` flop would need
       about 450 ps of hold delay.
     - medium
     - A chain changes clock only through a lockup latch (Scan).
     - scan shift simulation through every chain, sign-off hold in the ``shift`` mode
   * - R27
     - Equal numbers of levels leave the gate against buffer delay, and a 33-register group cut
       32 + 1 loads one clone twenty times more than the other. A group of 32 or fewer spread
       over 150 um is not cloned.
     - medium
     - Patches are cut into near-equal halves, a group wider than 40 um is cloned too, and the
       leaves are balanced on the estimate after the tree is built.
     - the bank's tree-stage arrivals (seventh full pass)
   * - R28
     - A stem of 200 ps is not the binding quantity: the skew adds 5% of the path below the
       divide on each side, and stem delay cells shrink at FF against wire, so the alignment
       with the neighbours at 595 ps holds at SS only.
     - low
     - The budget names the latency below the divide (at most 350 ps), and the alignment with
       the neighbours is stated as an SS figure.
     - flat skew at SS, TT and FF (seventh full pass)
   * - R29
     - The bank tree was 250 ps in one section and 290 ps in another, and the 330 ps below the
       leg end fits only the latest sinks.
     - low
     - One set of figures in Clocks and Budgets.
     - the specification
   * - R30
     - The window is set on the tree stage's estimate and keeps 8 ps of skew at SS, while routing
       adds up to 25 ps on a bank branch: 510 and 550 ps with the late sink 25 ps later give
       65 + 0.152 x 342.5 = 117 ps. Run 53 went from 517.3 to 567.7 ps at the tree stage to
       114.8 ps flat.
     - high
     - Skew is judged on routed, extracted arrivals, and the whole block's routed spread may be
       at most 100 - 0.152 L, 48 ps at 340 ps below the divide (Clocks, Budget). The clock is to
       be balanced on extracted arrivals after routing; that stage is not yet in the flow.
     - flat skew at SS on the routed databases: 111.1 ps in run 55; open
   * - R31
     - The allowed latency below the divide, (100 - S) / g, used one pair's g (0.146) where the
       pairs of that class reach 0.152, and one bank's spread (47.8 ps) where the four copies
       spread 55.1 ps; 0.141 was used without being defined.
     - medium
     - The bounds use the largest g of the class (0.152) and the whole block's spread, and 0.141
       is named as the g of the banks' worst pair.
     - the specification (Clocks, Budget)
   * - R32
     - The budget table left out the bank pin driver: its rows gave 490 ps against a window of
       510 to 550 ps, and the 74.9 and 68.2 ps from the leg end to the pins of banks 1 and 3
       differ by 6.7 ps, which no share covered.
     - medium
     - A row for the pin driver (about 70 ps, 5 ps between the copies), the stem at 190 ps and
       the bank tree at 230 ps, so that the rows add to the window and the shares to its 40 ps.
     - the specification (Clocks, Budget); flat arrivals at the four bank clock pins
   * - R33
     - The 15 ps balance between a bank's port registers and its spine registers is not held:
       in run 53, 478 of 3,492 boundary bits differ by more than 15 ps at SS (39.7 ps at
       ``bank_fill_data[774]`` into ``u_bank3``) and 260 at FF (35.3 ps at ``ret_data[112]`` of
       ``u_bank1``), so a bank that meets its own minimum delays can miss flat hold by about
       29 ps. Flat hold at the boundary kept 3.1 ps at FF.
     - high
     - The imbalance stays. Where it breaks the bank's output minimum delay, the top's ECO stage
       puts delay cells ahead of the spine's loads of that output (Budgets, Banks), so that the
       spine asks no more than the bank's constraints promise; the inputs keep 32 ps or more of
       their minimum budget at every corner (run 60).
     - flat hold at FF (met in run 53, +0.0 ps; run 60, +0.5 ps); flat ``budget_min`` (run 60:
       47 return bits over the bank's output minimum delay at FF, 21.0 ps at worst; run 62, after the
       ECO stage's delay cells: every port within it, 3.0 ps spare at SS)
   * - R34
     - The hold allowance at the bank ports took g x 290 ps at FF, where the clock paths below
       the leg end are 163 to 206 ps long, left out the library hold time (4.5 to 6.4 ps) and
       used a clock-to-output of 28 ps against 31 to 32 ps, and it was given in two places.
     - low
     - Stated once (Budgets, Banks): 15 + 25 + 8 + 6 - 31 = 23 ps a bit at FF. The bank's
       constraints set the minimum delays from those terms at each corner (R46).
     - the specification (Budgets, Banks); ``sdc/rtm_bank_boundary.tcl``
   * - R35
     - Delay that every branch shares sits below the divide: each bank pin driver has one BUFx2
       (27.9 ps at SS) and each tap three to six delay cells below ``clk_trunk_3``. One cell
       moved from every branch into the stem leaves insertion as it is and brings the banks alone
       from 102.4 to 98.5 ps at SS.
     - medium
     - None yet. The top's tree stage is to move the delay that every branch shares into the
       stem after the tap and pin balance, and to report what stays below the divide. After
       routing only threshold-voltage swaps are possible, and a swap of one delay cell a branch
       against one in the stem moves about 6 ps, worth about 1 ps of skew, so it was not made.
     - the top's tree stage and flat skew at SS; open
   * - R36
     - The routed balance makes the leaves of the bank's return registers earlier at FF by up to
       3.1 ps, and its guard, timing the bank alone against an output minimum delay of -30 ps,
       sees about 18.7 ps there. Timed flat on run 53, hold from ``u_bank1/ret_data[212]`` into
       the spine fell from 3.06 to 1.11 ps at FF, the die's worst.
     - medium
     - A leaf that clocks a register driving a bank output never goes to SLVT, so it never
       moves earlier. Flat hold at FF at the boundary is compared before and after the stage in
       the run record (Implementation runs, Twelfth pass).
     - flat hold at FF: +1.2 ps in run 55; +0.6 ps in run 58, on a scan link in bank 1's spine
       registers, with 3.6 ps at the bank boundary
   * - R37
     - Timed with the shift-mode constraints in a session of FF alone, as sign-off does, the scan
       input path from ``scan_in[0]`` to ``u_waiters.order[0].u_order.storage[6][2]`` went from
       +0.55 to -0.10 ps: an RVT swap of ``clkbuf_2_0__f_clk_regs`` moves the capture clock
       3.42 ps later and the input delay's reference register 2.77 ps later. The guard times one
       session of SS and FF with the functional constraints, where the reference is another
       register, accepts any slack from 0 ps and lets a miss that was there worsen by 0.5 ps.
     - medium
     - In part. Every endpoint keeps the smaller of its slack before and 2 ps, less 0.5 ps for
       the load that a swap changes beside it, and a port path under that floor takes back the
       swaps of its reference register's leaf. The reference is chosen again at every read of
       the constraints (the register nearest the mean arrival), so holding one register's leaf
       would not hold it. The guard still times SS and FF in one session with the functional
       constraints and ``scan_en`` free, not each mode alone.
     - the bank's and the top's sign-off hold in the ``shift`` mode at FF: +2.1 and +0.6 ps in
       run 58; open
   * - R38
     - A swap moves a leaf by cell delay, which at FF is 2.8 times smaller than at SS while the
       routing error is wire: run 53's bank went from 40.3 to 32.3 ps at FF against 47.9 to
       22.6 ps at SS, over the bank tree's 30 ps share, and the budget did not say at which
       corner the share holds.
     - low
     - The budget's shares hold at SS, nominal, where the clock is balanced. The spread is
       reported at SS, TT and FF in the run records, and flat skew at each corner is checked
       against its limit.
     - flat skew at SS, TT and FF: 111.1, 86.4 and 75.5 ps in run 55; 105.0, 78.3 and
       67.9 ps in run 58
   * - R39
     - The stage writes its database whatever the guard leaves: a new miss after three rounds is
       only printed, and a variant of the stage that took back most of its swaps still wrote a
       spread of 46.4 ps.
     - low
     - The stage writes no database and stops where an endpoint stays under the guard's floor.
       A spread over the level's share (30 ps in the bank, 40 ps over every sink at the top) is
       a warning, because the share is a budget and flat timing judges the skew: stopping on it
       ended run 57 at the bank.
     - trial 56b, where the stage stopped on an endpoint under the floor (1.76 against 1.98 ps)
       and on a spread of 37.2 ps; run 57, stopped on 41.9 ps
   * - R40
     - The guard reads hold on the top's input ports at FF about 7.5 ps better than sign-off: with
       SS and FF loaded the constraints refer the input delays to
       ``u_front.u_xlate.entry_page[107]`` (288.95 ps early at FF), in a session of FF alone to
       ``u_front.resolve_slot[2]`` (281.42 ps). On trial 56a ``pipe1_req_ray[4]`` into
       ``s1_ray[11]`` went from 11.39 to 8.21 ps in the shift mode at FF while the guard read
       15.74 ps, so an input path under about 9 ps could be pushed below zero unseen.
     - medium
     - None yet. The guard is to time in sign-off's sessions, one corner and one mode each, with
       the constraints read again after the swaps (the open part of R37).
     - the top's sign-off hold in both modes at FF: +0.6 ps in run 58; open
   * - R41
     - The stage cost 6.3 ps of setup on the die's worst path, ``u_front.resolve_slot[4]`` into
       ``u_front.g_lane[1].u_lane.staged_lookup[14]``, from 9.1 to 2.8 ps at SS (trial 56a): an
       RVT swap of ``clkbuf_4_0_0_clk_core_north_net_regs`` made the launch 6.8 ps later, the
       guard accepted anything down to 1.5 ps, and the ECO stage cannot repair a path whose cells
       are SLVT already.
     - medium
     - The guard keeps setup at the smaller of the slack before and the ECO stage's 10 ps, and
       takes back only swaps that moved a failing path's leaf the wrong way. On run 55's routed
       top (trial 56e) the path keeps its slack and flat skew at SS reads 87.9 ps against 81.0.
     - trial 56e; flat setup at SS: +11.8 ps in run 58
   * - R42
     - The bank pins are not brought within 2.5 ps of their mean: on run 55's routed top they went
       from 296.0, 294.8, 290.4 and 289.1 ps to 289.8, 294.8, 290.4 and 289.1 ps, a spread of
       5.7 ps against the budget's 5 ps between the copies, and nothing reports it.
     - low
     - A swap moves a pin by 5 to 8 ps, so the pins are matched to within one step, and the stage
       reports every pin. Pulling them to the earliest pin (trial 56c) matched them within 1.3 ps
       but narrowed the top's window and raised flat skew at SS from 81.0 to 85.7 ps.
     - the stage's report in each run: 267.1 to 272.8 ps in run 58, where no step brought them
       closer
   * - R43
     - The banks' window counts the pin driver twice: the views' arrivals (``clock.txt``) are
       measured with a BUFx24 driving the bank's clock port, and the top's arrival at the pin
       already holds its own BUFx24. Timed flat on trial 56a the bank sinks lie 216.0 to 239.3 ps
       behind the pin, where the views give 220.0 to 240.7 ps, so the top's leaves were aimed up
       to 4 ps late.
     - low
     - None yet. The views are to give the arrivals from the clock port's own arrival, which
       also changes the top's tree stage, which reads the same figures.
     - flat bank sinks against the stage's window in the run record; open
   * - R44
     - The reviewed description of the stage was not in the commit that was reviewed, and its
       sentence on stopping did not match the code.
     - low
     - The description is committed with the stage, and says that a spread over the share is a
       warning.
     - the specification (Clocks, Structure)
   * - R45
     - Every port budget counted from the block's own mean clock arrival (515.2 ps at SS in run
       53, 497.8 ps in run 58), while the neighbours whose budgets they are are clocked at
       595 ps. ``pipe0_req_line[38]`` kept 16.3 ps of setup in run 53; launched by a pipe at
       595 ps that uses its 330 ps, it misses by about 64 ps. An output minimum delay of 0 let a
       return change 8 ps after the reference, where a neighbour capturing at 595 ps needs it
       held for about 80 ps and its hold time.
     - high
     - Every ``clk`` port delay carries the neighbours' offset from the reference register at
       each corner (595, 450 and 370 ps at SS, TT and FF), inputs on their maximum delay and
       outputs on both (Budgets, Ports).
     - sign-off of the top in both modes at SS, TT and FF (run 60)
   * - R46
     - The bank's minimum delays were -2 ps at the inputs and -30 ps at the outputs, where the
       specification's terms give about -9 and -46 ps at FF: 15 ps, not 25, for the early and
       late difference, and no hold time at the outputs. A bank signed off alone on them could
       pass and break the boundary, which kept 3.6 ps of flat hold at FF in run 58.
     - medium
     - The minimum delays follow the terms at each corner (Budgets, Banks), 0 and -65.2 ps at
       SS, -4.3 and -52.5 ps at TT, -9 and -46.4 ps at FF.
     - sign-off of the bank (run 60); flat ``budget_min`` at SS, TT and FF
   * - R47
     - Flat timing wrote every bank port's spine time against its budget but never failed on
       one: ``miss_valid`` used 596 of its 565.8 ps in run 50 while the whole path met setup, and
       the minimum side was not measured.
     - medium
     - Flat timing judges every port of every copy against its maximum and minimum delay and
       fails on a port without a timed path; a port that a tie cell drives is listed apart.
     - ``make flat`` (run 60); ``make flat-test`` with a late bank clock, a spine wire of 300 ps
       over budget and an untimed port
   * - R48
     - The floorplan check took its channel bound from the setting that places the banks, so a
       12 um channel passed, and its chain-end rule (``*sync.stage1*``) missed
       ``u_apb_reset.stage1``. The stitcher's rule in turn missed a bit of a wide first stage,
       ``u_cdc_control.u_ctrl_sync.stage1[3]``.
     - medium
     - The check holds every channel between the bank copies in the database to 10 um, and the
       stitcher and the check share one rule that matches bits of a bus.
     - ``scripts/check_floorplan_fails.sh`` in CI (a 12 um channel in the settings and the
       database, a chain ending on ``u_fill_buffer.stage1[2]``)
   * - R49
     - The top's ECO stage could only swap threshold voltages, which keep a cell's capacitance
       limit: in run 60 ``_41107_/Y`` (AOI21x1, the kit's largest) drove 23.13 fF at SS against
       23.04 fF and failed the top's electrical check, and the return bits that miss the bank's
       output minimum delay (R33) run from the bank pin to their register with no cell to swap.
     - medium
     - The top's ECO stage adds a buffer at each pin over its capacitance limit and delay cells
       at each bank output short of its minimum-delay budget, and routes only those nets again
       (Budgets, Banks; Clocks, Structure).
     - sign-off of the top (run 62); ``build/rtm/eco_route/`` reports
   * - R50
     - The final stage's timing reports timed bare cells: the parasitics were extracted and
       written but never read, so run 60's ``final/wns.rpt`` gave -95.2 ps of setup and
       -147.8 ps of hold at the top and -47.7 ps of hold in the bank, where sign-off found all met.
     - low
     - The stage reads its written parasitics ahead of the constraints.
     - ``final/wns.rpt`` of both levels against sign-off (run 62)
