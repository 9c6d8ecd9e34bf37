Eleventh pass: a flow that repeats, the clock on extracted arrivals, hold buffers by cause
==========================================================================================

Release 1.0 (run 53) left two misses of the project's own checks, flat skew at SS (114.8 ps
against 100) and the bank's routed utilization (55.4% against 54%), and a second build of the
same commit gave other figures (flat skew 129.1 ps at SS). This pass found why two builds of one
commit differ and removed the cause, measured the early and late gap of the clock below the
divide and restated the clock budget on it, balanced the bank's clock on extracted arrivals after
routing, counted the hold buffers by cause, and corrected the hand-off. Runs 54 and 54b are two
clean builds of one commit (864bcca), run one after the other at the same thread counts; run 55
is a clean-checkout ``make signoff`` of 9a91263, which adds the bank's routed clock balance.
Nominal clock arrivals are at SS without derates.

Causes
------

*Two builds of one commit differ.* Two runs of the bank's tree stage from run 53's placed
database, at 8 threads, printed identical logs and wrote different netlists (5,541 lines of
``cts.v`` differ). The first difference is the numbering of the leaves that the balance delays::

  < wire clk_leaf11_delay_net4723;
  > wire clk_leaf12_delay_net4723;

The leaf scripts keyed each leaf by its load pin's handle and sorted the handles
(``flow/clock_leaves.tcl``, ``flow/clock_balance.tcl``, ``flow/clock_top.tcl``). A handle's text
holds the object's address, which changes from run to run, so the leaves were numbered and their
delay cells created in a different order each time. The legalizer places new cells in the order
of creation, so the trees ended with other locations and, through the hold repair, other buffer
counts (run 53 and trial 53b, from one placed bank, differed by 379 hold buffers). Timer queries
(``all_registers``, ``get_cells``) return the same order in every run, which was checked in two
sessions on one database.

*The early and late gap.* Flat timing of run 53 was traced stage by stage at SS, TT and FF. The
late arrival is exactly 1.05 times the nominal one. The early arrival lies 14.6% under the late
one below the divide at SS, not 10%: each early delay is 0.823 to 0.898 of its late delay against
0.905 for the derate alone, because the early analysis loads every driver with the low end of each
input pin's capacitance range in the kit's Liberty (1.72 against 2.26 fF on BUFx12f ``A``), and the
smaller early slews carry it to the next stage. With the ranges taken out of scratch copies of the
libraries, every stage reads 0.905 and g is 0.100. The specification (Clocks) now takes g from
this measurement, 0.146 at SS, 0.142 at TT and 0.139 at FF for the block's worst pair and up to
0.152 for pairs that divide in the stem or at the end of a leg, and a review of the restated
budget added R30 to R35 to the design review table.

*The bank's routed spread.* Run 53's bank tree spread 25.0 ps at the tree stage, 44.8 ps at
global route and 47.9 ps routed (nominal, SS). Over the 40 latest leaves routing added 16.0 ps
above the leaves' parents and less than 1 ps on the leaves, their delay cells and their wires.
Two nets carry it: the root net ``clknet_0_clk`` (112.6 um routed, 4.8 ps more wire and 16 ps
more slew to the east branches) and ``clknet_3_1_0_clk``, whose branch into the pin channel
between ``u_data0`` and ``u_data1`` took 16.1 ps against 5.2 estimated. Leaves there carry three
delay cells from the tree stage, one too many on routed timing. An incremental route after
extraction is not possible with the installed router: extraction drops the router's patches, and
a detailed route of the extracted database ended with 389,544 and 966,594 violations and a crash.
On a database that was never extracted, an incremental route of 9 changed nets kept every other
wire and ended clean, but took 527 s at 6 threads, about a full route.

*Hold buffers on scan links.* The scan flops check hold on ``SI`` whatever ``scan_en`` is, so the
top's functional hold repair at 25 ps repaired every scan link too: 10,772 of the tree stage's
14,665 hold buffers in run 53 sit on scan links, none from the shift pass at 10 ps, and 5,108 of
them join two flops of one leaf. The specification (Sizes) now gives run 53's hold buffers by
cause and the estimate's error by class.

Changes
-------

- ``flow/clock_balance.tcl``, ``flow/clock_leaves.tcl``, ``flow/clock_top.tcl``: leaves are
  ordered by instance and pin name. ``make stage-sums`` writes the checksum of every stage's
  database and netlist of both levels; the GDS is written without time stamps.
- ``flow/clock_routed.tcl``, a bank stage between detailed routing and the ECO stage, which reads
  its output: the bank is extracted, every clock leaf measured at SS, and the cells of late
  leaves go to SLVT (about 5 ps faster each at SS), the cell above the leaf first, while early
  leaves go to RVT only where nothing else serves, inside a window of 16 ps whose top is the
  latest leaf with its whole chain in SLVT. A swap that opens a setup or hold miss at SS or FF,
  with ``scan_en`` free, is taken back. The swaps keep every wire, so nothing is routed again.
- ``flow/pdn_top.tcl``: the M7 supply pins are cut at the die edge; run 53 wrote them 9 nm beyond
  the south and north edges into the abstract and the GDS.
- ``flow/handoff_sdc.tcl``: the hand-off carries each level's constraints in each mode as the
  timer writes them on the final database, self-contained for chip integration.
- A floorplan picture (``flow/floorplan_png.tcl``, ``flow/floorplan_png.py``).

Trials
------

Each trial ran one or two stages in a scratch folder from run 54's databases, with run 54's bank
views for the top, at the flow's thread counts. Hold buffers are counted from each pass's log at
the tree stage, and areas are the stage's report.

=====  ========  ===================================================  =====================================
trial  level     change                                               result
=====  ========  ===================================================  =====================================
54a    rtm_bank  two hold passes, functional with ``SI`` left out     1,535 hold buffers at the tree stage
                 (6 ps at the tree stage, 15 at global route), then   (2,519 in run 54); 9,420 um2 at global
                 shift (2 and 12 ps)                                  route (9,388), setup -2.2 ps there
54c    rtm_bank  the two passes at 10 ps each                         2,594 at the tree stage; 9,394 um2;
                                                                      hold -5.0 ps at global route
54d    rtm_bank  one pass, 6 ps at the tree stage, 15 at global       1,743 at the tree stage; 9,438 um2;
                 route                                                setup +19.9, hold +6.6 ps
54b    rtm       functional pass with ``SI`` left out, 21 ps at the   4,838 hold buffers at the tree stage
                 tree stage and 15 at global route; shift pass 3      (14,696 in run 54); 79,640 um2 at
                 and 9 ps                                             global route (80,349); setup +16.0
                                                                      (-7.1); hold -6.5 ps on one scan link
                                                                      (-0.1)
54e    rtm_bank  the routed clock balance on run 54's routed bank,    spread 47.2 to 20.7 ps nominal at SS,
                 then the ECO and final stages                        119 cells swapped, no cell added
=====  ========  ===================================================  =====================================

In the bank every per-stage reading cost area, since one repair pass takes one margin for every
path, so the bank keeps 10 ps in one pass. Trial 54b's scan link at -6.5 ps joins two of bank 1's
spine registers whose clocks differ by 31 ps after the credit; the shift pass at 9 ps left it.
Neither hold change is in the flow yet. On run 53's routed bank the routed balance gave 22.6 ps
at SS, 26.1 at TT and 32.3 at FF (47.9, 40.6 and 40.3 before).

.. list-table:: Bank latency and spread, run 53's bank with the top's pin driver (BUFx24), every sink
   :header-rows: 1

   * - stage
     - corner
     - nominal min, mean, max (ps)
     - nominal spread
     - late max less early min (derated)
   * - tree stage, placement estimate
     - SS, TT, FF
     - 211.7, 224.1, 236.7; 157.2, 168.5, 181.0; 125.3, 137.2, 152.4
     - 25.0, 23.8, 27.1
     - 57.0, 46.2, 44.9
   * - global route
     - SS, TT, FF
     - 217.0, 234.5, 261.7; 160.9, 176.6, 203.5; 128.2, 144.4, 170.6
     - 44.8, 42.6, 42.4
     - 78.8, 67.4, 61.5
   * - routed, extracted
     - SS, TT, FF
     - 208.1, 230.0, 255.9; 156.4, 173.0, 197.0; 124.4, 141.2, 164.7
     - 47.9, 40.6, 40.3
     - 80.7, 64.2, 58.7
   * - routed, after the routed balance
     - SS, TT, FF
     - 217.7, 230.4, 240.3; 161.4, 173.2, 187.5; 127.2, 141.4, 159.5
     - 22.6, 26.1, 32.3
     - 55.7, 49.6, 50.7

Runs
----

Runs 54 and 54b are clean builds of 864bcca, started at 21:40 and 23:16 from fresh checkouts and
empty build folders, at the flow's thread counts (8 threads for every OpenROAD stage, detailed
routing on 8 in the bank and 14 at the top). ``make stage-sums`` of the two builds agree on all 30
files of both levels, synthesized netlists to final GDS and SPEF, except one: the top's
``placed.odb``, where ``optimize_mirroring`` (``flow/place.tcl``) flipped 8 of the 51,000 placed
cells differently (``_50451_`` R180 in run 54, MX in run 54b; ``u_l1.queue_line[24]`` R0 against
MY). The cells stand at the same places and the netlists are equal. The tree stage's legalization
sets every cell to its row's orientation, so both builds' ``cts.odb`` and every later file are
equal. The mirroring step thus does not repeat at 8 threads, and its result does not survive to
the tree stage; it is not yet removed. Run 54's bank stages also equal run 53's from synthesis to
placement, and the tree and global-route stages equal two runs of the bank's stages from run 53's
placed database with the leaves ordered by name. Run 55's bank equals run 54's up to routing, and
its balanced database equals trial 54e's from the same routed bank.

::

  rtm_bank/cts.odb    6fb4ae90d58d1a70e2f554cf321fc672  runs 54, 54b; two trial runs
  rtm_bank/final.odb  a28a9b4fa58809334a9467e515bd89a3  runs 54, 54b; two trial runs
  rtm/placed.odb      4954440c72b503196abdf9d8a598b43b  run 54
                      2deb0f60d73f027a09a3a33a5ee43444  run 54b
  rtm/cts.odb         1e485d0ee193af00bb1afb78133e1101  runs 54, 54b
  rtm/routed.odb      4eaff432d533736423ea8012ce0a439e  runs 54, 54b
  rtm/final.gds       66d8a804aae8202070d34431e173ffae  runs 54, 54b

Run 54 placed the top's tree with the south bank pins 20 ps ahead of the north ones (289.9 and
290.4 against 311.1 and 309.7 ps at the tree stage): the pin balance gave a delay cell to the
north pins and left the south ones within half a step of their target, and nothing takes a cell
back at the pins. Its tree stage spread 500.2 to 569.3 ps, and flat skew at SS read 114.5 ps.
The top's worst path, ``u_front.resolve_slot[4]`` into a lane's ``staged_lookup``, launches from
the north core tree and captures from the south one, and missed setup by 2.5 ps at SS, so the
top's sign-off failed on slack. Run 55's tree, built to the balanced bank, has its four bank pins
within 2.9 ps (309.7 to 312.6 ps) and spreads 518.0 to 553.3 ps at the tree stage.

.. list-table:: Runs 54 and 55 against run 53
   :header-rows: 1

   * - figure
     - run 53 (f1f3b97)
     - run 54 (864bcca)
     - run 55 (9a91263)
   * - bank sign-off
     - PASS; setup +12.9, hold +0.04 ps
     - PASS; setup +19.6, hold +1.2 ps
     - PASS; setup +15.6, hold +1.2 ps
   * - bank clock skew, port skew, clock slew at TT (sign-off)
     - 46.3, 17.8, 43.4 ps
     - 45.1, 17.4, 46.5 ps
     - 27.1, 10.4, 46.5 ps
   * - bank cells, hold buffers, routed utilization
     - 22,049; 3,073; 55.4%
     - 21,689; 2,733; 55.3%
     - 21,689; 2,733; 55.3%
   * - top sign-off
     - PASS; setup +4.1, hold +4.4 ps
     - FAIL on slack; setup -2.5, hold +0.5 ps
     - PASS; setup +9.1, hold +4.9 ps
   * - top cells
     - 68,091
     - 68,221
     - 68,146
   * - top tree stage, every sink
     - 517.3 to 567.7 ps
     - 500.2 to 569.3 ps
     - 518.0 to 553.3 ps
   * - flat setup SS, TT, FF
     - +4.1, +143.3, +202.3 ps
     - -2.5, +140.6, +203.4 ps
     - +9.1, +131.7, +188.8 ps
   * - flat hold SS, TT, FF
     - +23.0, +10.1, +0.0 ps
     - +16.7, +6.2, +0.5 ps
     - +11.7, +8.9, +1.2 ps
   * - flat insertion at SS
     - 583.0 ps
     - 583.2 ps
     - 578.2 ps
   * - flat skew SS, TT, FF
     - 114.8, 92.3, 79.9 ps
     - 114.5, 93.7, 82.0 ps
     - 111.1, 86.4, 75.5 ps
   * - bank sinks in flat timing at SS, late arrival, all four copies
     - 519.8 to 577.7 ps
     - 504.7 to 574.8 ps
     - 530.4 to 560.7 ps
   * - nearest bank port budget at SS
     - ``miss_valid`` 11.6 ps spare
     - ``miss_valid`` 51.6 ps spare
     - ``miss_valid`` 32.6 ps spare

Run 55's worst pair is in the top's own trees: ``u_return.g_bank[3].data[110]`` late at 578.2 ps
against ``bank_fill_data[945]`` early (512.7 ps late arrival), dividing at ``clk_trunk_3``. The
bank sinks of all four copies now lie within 30.3 ps of each other (late arrival at SS), so the
remaining skew is the top's tap trees around them, which the next step is to balance on extracted
arrivals as the bank now is.

The routed layouts of run 55 are ``rtm_bank_routed_run55.png`` and ``rtm_block_run55.png`` in
this folder (``make build/rtm_bank/final.png build/rtm/final.png``), and its floorplan is
``rtm_floorplan_run55.png``.

Failed or not checked
---------------------

- Flat skew at SS misses: 111.1 ps in run 55 (114.8 in run 53). The top's tap trees were not
  balanced on extracted arrivals; that stage exists only for the bank.
- The bank's routed utilization misses: 55.3% against 54%.
- Run 54's top failed its sign-off on setup by 2.5 ps; the path's margin depends on the top's tree,
  which moved between runs 53, 54 and 55 (+4.1, -2.5 and +9.1 ps).
- The top's placement does not repeat in 8 cells' orientation (``optimize_mirroring``); the step
  is still in the flow.
- Two builds of the release commit 9a91263 were not made; the two builds compared are of
  864bcca, which differs from it by the bank's routed clock balance.
- The routed balance's guard times one session of SS and FF in the functional mode only, and the
  review's findings R36 to R39 are open. The bank's sign-off passed hold in both modes at every
  corner on run 55 (+1.2 ps at FF).
- The hold margins set from the measured estimate error (trials 54a to 54d) are not in the flow,
  and the scan chains were not reordered to keep links inside clock patches.
- Run 55's hand-off views were written after its sign-off (``rtm_handoff_run55_excerpts.txt``);
  the integration notes' figures rest on run 53 where they do not name run 55. The hand-off GDS
  spans exactly the outline and no shape of the top's LEF lies outside it (0 of 1,593).
- ``--release`` sign-off of run 55: both levels ended in SIGNOFF PASS (bank 28 passed, top 29
  passed).
