Implementation runs
===================

Each row is one run of the flow in ``flow/flow.mk`` from a clean build directory, except
runs 10, 11 and 14, which repeated only placement on the power-grid database of the run
before them, and runs 18 to 41, 43, 47a, 47b and 48, which repeated the stages from the one that
their record names, with the change that it describes. Timing is
at SS with 5% OCV on cells and nets, 10% on the SRAMs and 30 ps setup and 8 ps hold
uncertainty, on estimated wires and ideal clocks up to placement, with propagated clocks from the clock
tree on, and on extracted parasitics where the row says sign-off. Hold at placement is only an
indication, since no clock tree exists yet. Figures that rest on the SRAMs' typical-only Liberty are
estimates.

From run 49 on, a stage reruns when the content of one of its sources changes (stamps in
``build/stamps``), and the thread counts are fixed: every OpenROAD stage 8 threads
(``stage_threads`` in ``flow/rtm_bank.tcl`` and ``flow/rtm.tcl``), detailed routing 8 in the bank
and 14 at the top (``route_threads``), synthesis 1, flat timing 4 a corner, and the sign-off
command ``-j 8`` in ``make signoff``. Up to run 53 a stage did not repeat exactly at the same
thread count: the clock scripts ordered the leaves by their handles, whose text holds an address,
so runs 50 and 51, and run 53 and trial 53b, built different trees from one placed bank. From run
54 on the leaves are ordered by name, and runs 54 and 54b, two builds of one commit, wrote the
same database and netlist at every stage of both levels but the top's placement, where the
mirroring step flipped 8 of 51,000 cells differently (Eleventh pass). The step is gone from run
57 on. Runs 58 and 58b, two builds of the release commit, agree on every netlist, GDS and SPEF and
on every database but the top's from global route on, which differ in 1,214 bytes with equal DEF
(Twelfth pass). ``make stage-sums`` lists the checksums.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2) and utilization
     - record
   * - 1
     - rtm_bank
     - placement
     - not kept
     - not kept
     - not kept
     - 0.099
     - not routed
     - 8,810 at 58%
     - rtm_bank_first_place.rst
   * - 2
     - rtm_bank
     - placement
     - -25.6
     - -5,285
     - -10.2
     - 0.099
     - not routed
     - 8,897 at 52.4%
     - rtm_bank_first_place.rst
   * - 3
     - rtm_bank
     - placement
     - +5.9
     - 0
     - -10.1
     - 0.099
     - not routed
     - 8,910 at 52.5%
     - rtm_bank_first_place.rst
   * - 4
     - rtm_bank
     - placement
     - +19.4
     - 0
     - -10.1
     - 0.099
     - not routed
     - 8,911 at 52.5%
     - rtm_bank_first_place.rst
   * - 5
     - rtm
     - placement
     - -173.1
     - -87,909
     - -8.6
     - 0.099
     - not routed
     - 78,114 with the bank abstracts
     - rtm_first_place.rst
   * - 6
     - rtm
     - placement
     - -101.1
     - -35,442
     - -8.5
     - 0.099
     - not routed
     - 78,566 with the bank abstracts
     - rtm_first_place.rst
   * - 7
     - rtm
     - stopped in detailed placement (DPL-0033)
     - 
     - 
     - 
     - 
     - not routed
     - 
     - rtm_first_place.rst
   * - 8
     - rtm_bank
     - placement
     - +19.4
     - 0
     - -10.1
     - 0.099
     - not routed
     - 8,911 at 52.5%
     - rtm_bank_port_buffers.rst
   * - 9
     - rtm
     - placement
     - -62.3
     - -49,122
     - -8.6
     - 0.100
     - not routed
     - 78,165 with the bank abstracts
     - rtm_spine_density.rst
   * - 10
     - rtm
     - placement
     - -60.7
     - -26,138
     - +10.9
     - 0.099
     - not routed
     - 78,251 with the bank abstracts
     - rtm_spine_density.rst
   * - 11
     - rtm
     - placement
     - +2.3
     - 0
     - +10.8
     - 0.099
     - not routed
     - 78,186 with the bank abstracts
     - rtm_spine_density.rst
   * - 12
     - rtm_bank
     - placement
     - +27.9
     - 0
     - +8.6
     - 0.098
     - not routed
     - 8,968 at 52.8%
     - rtm_bank_port_buffers.rst
   * - 13
     - rtm
     - placement
     - -2.9
     - -3.6
     - +10.8
     - 0.100
     - not routed
     - 78,329 with the bank abstracts
     - rtm_spine_density.rst
   * - 14
     - rtm
     - placement
     - +12.3
     - 0
     - +10.7
     - 0.098
     - not routed
     - 78,364 with the bank abstracts
     - rtm_spine_density.rst
   * - 15
     - rtm_bank
     - placement
     - +14.5
     - 0
     - +8.8
     - 0.100
     - not routed
     - 8,976 at 52.9%
     - rtm_bank_port_buffers.rst
   * - 16
     - rtm
     - placement
     - +12.9
     - 0
     - +10.1
     - 0.100
     - not routed
     - 78,354 with the bank abstracts
     - rtm_spine_density.rst
   * - 17
     - rtm_bank
     - placement, scan chains stitched
     - +28.3
     - 0
     - +0.9
     - 0.100
     - not routed
     - 8,976 at 52.9%
     - rtm_bank_clock_tree.rst
   * - 18
     - rtm_bank
     - clock tree, SRAMs on the nearest leaf
     - +14.0
     - 0
     - +9.8
     - not routed
     - not routed
     - 9,303 at 55%
     - rtm_bank_clock_tree.rst
   * - 19
     - rtm_bank
     - clock tree, -balance_levels
     - +11.2
     - 0
     - +9.8
     - not routed
     - not routed
     - not kept
     - rtm_bank_clock_tree.rst
   * - 20
     - rtm_bank
     - clock tree, SRAMs on buffers of their own
     - +12.0
     - 0
     - +10.0
     - not routed
     - not routed
     - 9,366 at 55%
     - rtm_bank_clock_tree.rst
   * - 21
     - rtm_bank
     - global route
     - +4.3
     - 0
     - +10.1
     - 0
     - not routed
     - 9,383 at 55%
     - rtm_bank_clock_tree.rst
   * - 22
     - rtm_bank
     - routed, GDS, full sign-off
     - -38.8 (sign-off, SS)
     - -675.7
     - -21.1 (FF)
     - 0
     - 0 (router and DRC); 199 open nets
     - 3,120 cells and 5,979 SRAM, 54.2%
     - rtm_bank_first_signoff.rst
   * - 23
     - rtm_bank
     - routed, GDS, full sign-off
     - -5.0 (sign-off, SS)
     - -10.5
     - -35.6 (shift, SS)
     - 0
     - 0
     - 3,537 cells and 5,979 SRAM, 56.6%
     - rtm_first_full_pass.rst
   * - 24
     - rtm
     - placement, scan chains stitched
     - +10.1
     - 0
     - -1.0
     - 0.100
     - not routed
     - 78,373 with the bank abstracts
     - rtm_first_full_pass.rst
   * - 25
     - rtm
     - clock tree (trunk and taps)
     - -43.5
     - -1,071
     - +9.6
     - not routed
     - not routed
     - 79,721 with the bank abstracts
     - rtm_first_full_pass.rst
   * - 26
     - rtm_bank
     - ECO on run 23, stopped in detailed routing
     - -5.0 before (SS, extracted)
     - not kept
     - +1.7 before
     - not routed
     - 352,163 at 30% of the first pass
     - not kept
     - rtm_first_full_pass.rst
   * - 27
     - rtm_bank
     - clock tree, chains by clock gate, gated trees balanced
     - +39.9
     - 0
     - +8.9
     - not routed
     - not routed
     - 9,216 at 54%
     - rtm_first_full_pass.rst
   * - 28
     - rtm
     - global route, stopped before writing its database
     - -77.2
     - not kept
     - not kept
     - 0
     - not routed
     - not kept
     - rtm_first_full_pass.rst
   * - 29
     - rtm_bank
     - routed, GDS, full sign-off
     - -7.5 (sign-off, SS)
     - -7.5
     - +0.7 (FF)
     - 0
     - 0
     - 3,204 cells and 5,979 SRAM, 54.7%
     - rtm_second_full_pass.rst
   * - 30
     - rtm
     - detailed routing, stopped at pin access
     - -36.7 (clock tree)
     - not kept
     - +10.0
     - 0
     - not routed
     - 79,466 with the bank abstracts
     - rtm_second_full_pass.rst
   * - 31
     - rtm
     - global route; detailed routing stopped in its first pass (DRT-0255)
     - +22.4 (repair log; see record)
     - not kept
     - -46.0 (repair log; see record)
     - 0
     - not routed
     - 79,812 with the bank abstracts
     - rtm_second_full_pass.rst
   * - 32
     - rtm_bank
     - ECO on run 29, stopped in detailed routing
     - not kept
     - not kept
     - not kept
     - not routed
     - segmentation fault in the first pass
     - not kept
     - rtm_second_full_pass.rst
   * - 33
     - rtm_bank
     - run 29 from global routing, routed, GDS, full sign-off
     - -5.1 (sign-off, SS)
     - -5.1
     - +2.3 (FF)
     - 0
     - 0
     - 3,211 cells and 5,979 SRAM, 54.7%
     - rtm_second_full_pass.rst
   * - 34
     - rtm_bank
     - threshold-voltage ECO on run 33, GDS, full sign-off
     - +14.8 (sign-off, SS)
     - 0
     - +2.3 (FF)
     - 0
     - 0
     - 3,211 cells and 5,979 SRAM, 54.7%
     - rtm_second_full_pass.rst
   * - 35
     - rtm
     - detailed routing of run 31 with the north M6 grid, stopped at iteration 12
     - not kept
     - not kept
     - not kept
     - 0
     - 393 violations when stopped
     - 79,812 with the bank abstracts
     - rtm_third_full_pass.rst
   * - 36
     - rtm
     - placement with the lane east of the spill SRAM kept free, global-route probe
     - -23.6 (global route, no repair)
     - not kept
     - not kept
     - 0
     - not routed
     - 78,650 with the bank abstracts, 79%
     - rtm_third_full_pass.rst
   * - 37
     - rtm
     - clock tree, global routing with repair, detailed routing stopped after 5 iterations
     - -1,522.3 (global route, after the repair's incremental route; 433 nets detoured)
     - -7,595.8
     - -68.1 (global route, SS and FF loaded)
     - 0
     - 856 after 5 iterations; sign-off: 73 shorts, 2 supply opens
     - 79,798 with the bank abstracts, 80%
     - rtm_third_full_pass.rst, rtm_top_routing.rst
   * - 38
     - rtm
     - global route of run 37's clock-tree database, M2 to M7 derated 0.45 / 0.35 / 0.25 / 0.10
     - not comparable (no repair, ideal clocks)
     - not kept
     - not kept
     - 0
     - not routed
     - as run 37's clock tree
     - rtm_top_routing.rst
   * - 39
     - rtm
     - as run 38, clock nets' non-default rules taken off
     - not comparable (no repair, ideal clocks)
     - not kept
     - not kept
     - 0
     - not routed
     - as run 37's clock tree
     - rtm_top_routing.rst
   * - 40
     - rtm
     - global route of run 37's clock-tree database, 0.25 on every layer, clock nets' non-default rules taken off
     - not comparable (no repair, ideal clocks)
     - not kept
     - not kept
     - 0
     - not routed
     - as run 37's clock tree
     - rtm_top_routing.rst
   * - 41
     - rtm
     - global routing stage of the current flow on run 37's clock-tree database
     - -15.4 (global route, after the whole second route)
     - -26.6
     - -19.7 (global route, SS and FF loaded)
     - 0
     - not routed
     - 79,723 with the bank abstracts, 80%
     - rtm_top_routing.rst
   * - 42
     - rtm_bank
     - rebuild from synthesis, detailed routing on 14 threads, sign-off
     - +11.8 (sign-off, SS)
     - 0
     - -0.01 (FF, shift path)
     - 0
     - 0; sign-off: 9 slew misses on one net
     - 3,213.5 cells and 5,979 SRAM
     - rtm_fourth_pass.rst
   * - 43
     - rtm_bank
     - run 42's flow with detailed routing on 8 threads (the same routing), hold ECO, sign-off
     - +11.8 (sign-off, SS)
     - 0
     - +4.0 (FF)
     - 0
     - 0; sign-off: 9 slew misses on one net
     - 3,213.5 cells and 5,979 SRAM
     - rtm_fourth_pass.rst
   * - 44
     - rtm
     - rebuild from synthesis with the supply, abstract and constraint fixes; global and detailed routing (20 iterations), ECO, GDS, full sign-off, flat timing
     - setup met at SS, TT and FF (sign-off); flat +10.6 at SS
     - 0
     - -19.4 (sign-off, FF); flat -23.5 at SS
     - 0
     - 268 after 20 iterations; sign-off: 3 shorts
     - 57,721 cells routed, taps and filler aside, with the bank abstracts; 80.2%
     - rtm_fourth_pass.rst
   * - 45
     - rtm_bank
     - rebuild from synthesis with the rebudgeted constraints and a second electrical repair at global route; sign-off
     - +11.2 (sign-off, SS)
     - 0
     - +0.5 (FF)
     - 0
     - 0; sign-off: SIGNOFF PASS
     - 3,217.1 cells and 5,979 SRAM; 54.7%
     - rtm_fifth_pass.rst
   * - 46
     - rtm
     - rebuild from synthesis with strap ends clear of the port and bank pins, hold margin 25 ps, clusters of 20 within 25 um; full sign-off run twice (the second after the pending list), flat timing, scan shift
     - +4.1 (sign-off); flat +10.7 at SS
     - 0
     - +0.3 (sign-off); flat +10.7 at SS, +0.3 at FF
     - 0
     - 5 after 20 iterations (30 min); sign-off: SIGNOFF OPEN
     - 69,384 cells routed, filler aside, with the bank abstracts; 81.0%
     - rtm_fifth_pass.rst
   * - 47
     - rtm
     - rebuild from synthesis with the bank abstract's supply pins in segments, the port span 1 um clear of the banks, every stage1 off chain ends, default clustering; full sign-off, flat timing, scan shift
     - -5.5 (sign-off, SS); flat -5.5 at SS
     - -5.5
     - -29.3 (sign-off, FF); flat -6.9 at SS
     - 0
     - 0; sign-off: SIGNOFF FAIL (slack; stale pending rows; bank GDS not yet judged)
     - 9,843.4 cells; 81%
     - rtm_sixth_pass.rst
   * - 47a
     - rtm_bank
     - from the clock tree: leaves within 15 ps of the 95th percentile after the group balance (separate checkout, not kept)
     - not signed off
     - -
     - -
     - 0
     - 0
     - routed clock 231.4 to 298.0 ps, as run 45
     - rtm_sixth_pass.rst
   * - 47b
     - rtm_bank
     - as 47a, and the same leaf balance at global route on its parasitics (not kept)
     - +140.9 (final report)
     - 0
     - -29.9 (final report)
     - 0
     - 0
     - routed clock 259.5 to 344.6 ps
     - rtm_sixth_pass.rst
   * - 48
     - rtm
     - from run 47's placement: routed bank clock view, far bank-facing registers on the core tree, leaf split and leaf balance, fanout cap 40 at global route; full sign-off, flat timing, scan shift
     - -5.3 (sign-off, SS); flat -4.7 at SS
     - -17.4
     - +0.9 (sign-off); flat +25.6 at SS, -1.9 at FF
     - 0
     - 0; sign-off: SIGNOFF OPEN (slack, clocks, electrical)
     - 9,798.9 cells, 69,496 routed, filler aside, with the bank abstracts; 81.1%
     - rtm_sixth_pass.rst
   * - 49a
     - rtm_bank
     - trials from run 45's placement, clock stage only (separate checkouts, not kept): gates cloned per 32 registers with the group balance of run 45 (A), the same with buffers every 40 um (B), without the group balance (C), with every leaf brought to the latest leaf (D) or to the 95th percentile (E); D to global route
     - D: +42.3 (tree), +10.6 (global route)
     - 0
     - D: -2.1 (global route)
     - D: 0
     - not routed
     - tree-stage clock with the top's driver: run 45 234.3 to 285.0 ps; C 196.1 to 248.8; D 234.6 to 261.2; D on global-route parasitics 244.8 to 310.4
     - rtm_seventh_pass.rst
   * - 49b
     - rtm
     - trials from run 48's placement on run 45's bank views, clock stage only (not kept): gate clones listed as tree roots (T2, T3), tap trees to the 98th (T4) and latest leaf (T5)
     - T4: -166.7 (tree stage, before repair)
     - -
     - -
     - -
     - not routed
     - T3: tree stage 501.3 to 604.1 ps; T5 stopped in the timer (STA-2300)
     - rtm_seventh_pass.rst
   * - 49
     - rtm_bank
     - rebuild from synthesis with the clock of the specification (Clocks): 126 gate clones, leaves to the latest leaf; full sign-off
     - +10.3 (sign-off, SS)
     - 0
     - +0.7 (sign-off, FF)
     - 0
     - 0; sign-off: SIGNOFF PASS
     - 3,396.3 cells and 5,979 SRAM, 21,681 cells; 55.8%; clock 205.0 to 247.9 ps at the tree stage, 212.1 to 280.6 ps routed
     - rtm_seventh_pass.rst
   * - 49
     - rtm
     - rebuild from synthesis on run 49's bank with the clock of the specification (Clocks): 731 gate clones, tap trees' leaves to the latest leaf, core taps at the leg ends, trunk on a non-default rule, shift hold margin 10 ps; full sign-off, flat timing, scan shift
     - +11.9 (sign-off, SS); flat +11.9 at SS
     - 0
     - +7.9 (sign-off); flat +19.9 at SS, +1.6 at FF
     - 0
     - 21 after 20 iterations, on two trunk nets; sign-off: SIGNOFF FAIL (routing and drc on the trunk rule; slack on its stale pending row; open: clocks, electrical)
     - 67,479 cells routed, filler and taps aside; 81.0%; flat insertion 607.4 ps, skew 146.5 ps at SS
     - rtm_seventh_pass.rst
   * - 50a
     - rtm
     - from run 49's placement and bank: trunk rule with twice the width on M6 and M7 only, no dummy loads from the tree builder, the spill SRAM on a leaf of its own, flops and latches in the ECO stage's slew swaps; full sign-off
     - +10.1 (sign-off, SS)
     - 0
     - +0.1 (sign-off, FF)
     - 0
     - 0; sign-off: SIGNOFF FAIL (stale pending rows for routing, drc and clocks, which all passed; open: electrical, 6 pins on one scan-enable net)
     - 67,912 cells routed, filler and taps aside; 81.0%; clock slew 45.3 ps at TT
     - rtm_eighth_pass.rst
   * - 50b
     - rtm
     - as 50a from its clock-tree database, with a 35% slew margin in the last electrical repair at global route
     - +11.5 (sign-off, SS); flat +11.5 at SS on run 49's bank
     - 0
     - +0.8 (sign-off, FF); flat +0.8 at FF
     - 0
     - 0; sign-off: SIGNOFF PASS
     - 68,117 cells placed; 81.0%; flat insertion 593.8 ps, skew 136.4 ps at SS
     - rtm_eighth_pass.rst
   * - 50c
     - rtm_bank
     - trials from run 50's placement (separate checkout, not kept): upper-level buffers moved clear of the SRAMs (1), and also gate patches cut at the SRAM columns (2), (2) routed
     - -
     - -
     - -
     - -
     - (1) not routed; (2) 0
     - tree-stage clock with the top's driver: run 50 205.0 to 247.9 ps; (1) 204.4 to 249.4; (2) 246.2 to 293.6 with 1,213 leaf delay cells, routed 242.2 to 311.3 (sinks +3.6 ps on average from the tree stage, run 50 +16.8)
     - rtm_eighth_pass.rst
   * - 50
     - rtm_bank
     - clean checkout at fa392aa, ``make -k -j2 signoff`` (scripts of run 49 and the ECO stage's sequential swaps); full sign-off, scan shift, hand-off views
     - +12.7 (sign-off, SS)
     - 0
     - +4.5 (sign-off, FF)
     - 0
     - 0; sign-off: SIGNOFF PASS
     - 3,368.8 cells and 5,979 SRAM, 21,310 cells; 55.6%; clock 205.0 to 247.9 ps at the tree stage, 214.8 to 280.6 ps routed
     - rtm_eighth_pass.rst
   * - 50
     - rtm
     - the same checkout on run 50's bank, with run 50a's changes; routing rebuilt by ``make handoff`` after the first attempt was ended out of memory; full sign-off (-j 4), flat timing, scan shift, hand-off views
     - -3.1 (sign-off, SS, 1 endpoint); flat -3.1 at SS
     - -3.1
     - +1.1 (sign-off, FF); flat +18.9 at SS, +1.0 at FF
     - 0
     - 0; sign-off: SIGNOFF FAIL (slack, electrical: 1 pin 0.1 ps over)
     - 67,642 cells routed, filler and taps aside; 81.0%; flat insertion 581.6 ps, skew 129.9 ps at SS
     - rtm_eighth_pass.rst
   * - 51
     - rtm_bank
     - clean checkout at 34050d5, ``make -k -j2 signoff``; full sign-off, scan shift
     - +18.4 (sign-off, SS)
     - 0
     - +4.5 (sign-off, FF)
     - 0
     - 0; sign-off: SIGNOFF FAIL (electrical: 24 pins up to 334.2 ps on one 68-load net)
     - 3,365.1 cells and 5,979 SRAM, 21,289 cells; 55.6%; clock 215.7 to 289.3 ps routed
     - rtm_ninth_pass.rst
   * - 51
     - rtm
     - the same checkout on run 51's bank; full sign-off, flat timing, scan shift
     - +8.8 (sign-off, SS); flat +8.8 at SS
     - 0
     - +0.8 (sign-off, FF); flat +12.5 at SS, +0.8 at FF
     - 0
     - 2 drc markers (M6.W.3 on the trunk); sign-off: SIGNOFF FAIL (drc, levels; slack and electrical only as stale pending rows)
     - 67,515 cells routed, filler and taps aside; 81.0%; flat insertion 578.2 ps, skew 138.5 ps at SS
     - rtm_ninth_pass.rst
   * - 52
     - rtm_bank
     - clean checkout at b231ed2 (bank clock gates as leaf drivers, root clear of the SRAMs), ``make -k -j2 signoff``; full sign-off, scan shift
     - +10.7 (sign-off, SS)
     - 0
     - +0.3 (sign-off, FF)
     - 0
     - 0; sign-off: SIGNOFF PASS
     - 3,342.4 cells and 5,979 SRAM, 21,558 cells; 55.5%; clock 211.8 to 236.8 ps at the tree stage, 205.3 to 258.3 ps routed
     - rtm_ninth_pass.rst
   * - 52
     - rtm
     - the same checkout on run 52's bank (bank ports held to their budgets in setup repair, far-half registers on the core tree); routing rebuilt by ``make handoff`` after the first attempt was ended out of memory; full sign-off, flat timing, scan shift, hand-off views
     - +1.0 (sign-off, SS); flat +1.0 at SS
     - 0
     - +3.9 (sign-off, FF); flat +16.5 at SS, +0.2 at FF
     - 0
     - 0; sign-off: SIGNOFF PASS
     - 67,729 cells routed, filler and taps aside; 81.0%; flat insertion 598.8 ps, skew 130.3 ps at SS (95.8 TT, 78.0 FF)
     - rtm_ninth_pass.rst
   * - 52a
     - rtm_bank
     - trial from run 52's placement (separate checkout, 4 threads, not kept): the kit's HB hold buffers freed for hold repair
     - +99.4 (final stage, SS)
     - 0
     - -
     - 0
     - 0 (router)
     - 1,882 HB4xp67 (192.1 um2) for run 52's 2,733 BUFx2 (199.2 um2); 55.5%
     - rtm_ninth_pass.rst
   * - 53a
     - rtm
     - trial of the clock-tree stage on run 52's placement and bank views (not kept): the top's late leaves give back delay cells
     - +1.1 (tree stage, SS)
     - 0
     - +10.9 (tree stage)
     - -
     - -
     - 115 delay cells taken back, leaf residuals -13.4 to +27.0 ps (from -8.9 to +32.2); latest top sinks 560.9 ps nominal at the tree stage (568.1 in run 52)
     - rtm_tenth_pass.rst
   * - 53b
     - rtm_bank
     - trial from run 52's power grid through global route (not kept): the scan enable tree from buffers up to BUFx6f
     - +17.5 (global route, SS)
     - 0
     - +4.4 (global route)
     - -
     - -
     - scan enable tree 297 buffers in 43.3 um2 (315 in 96.8 um2 in run 52); 9,388 um2 at global route (9,422 in run 52), 55.3%; 2,694 hold buffers
     - rtm_tenth_pass.rst
   * - 53c
     - rtm_bank
     - trial from 53b's placement through global route (not kept): gate patches as runs along the scan chains
     - +24.7 (global route, SS)
     - 0
     - +6.2 (global route)
     - -
     - -
     - 562 gate clones (422), 1,754 leaf delay cells (715), 2,379 hold buffers (2,694); 9,498 um2 at global route, 55.9%
     - rtm_tenth_pass.rst
   * - 53d
     - rtm
     - as 53a, and a leaf over its target by more than a delay step hangs one buffer higher (not kept)
     - +1.1 (tree stage, SS)
     - 0
     - +10.9 (tree stage)
     - -
     - -
     - 3 leaves lifted; latest top sinks 551.4 ps nominal at the tree stage
     - rtm_tenth_pass.rst
   * - 53e
     - rtm
     - as 53d with half a delay step as the threshold (kept in f1f3b97)
     - +1.1 (tree stage, SS)
     - 0
     - +10.9 (tree stage)
     - -
     - -
     - 8 leaves lifted; latest top sinks 551.7 ps nominal (bank 1's tap), bank 2's tap 538.5 ps (547.9 in run 52)
     - rtm_tenth_pass.rst
   * - 53f
     - rtm
     - trial of the placement stage from run 52's power grid (not kept): the scan enable tree from buffers up to BUFx6f
     - +10.8 (placement, SS)
     - 0
     - -
     - -
     - -
     - 78,496 um2 placed (78,624 in run 52), 79%
     - rtm_tenth_pass.rst
   * - 53
     - rtm_bank
     - clean checkout at f1f3b97 (release 1.0: scan enable tree from small buffers, bank repair fanout capped at 40), ``make -k -j2 signoff``; full sign-off, scan shift, ``--release`` sign-off
     - +12.9 (sign-off, SS)
     - 0
     - +0.04 (sign-off, FF)
     - 0
     - 0; sign-off: SIGNOFF PASS
     - 3,336.9 cells and 5,979 SRAM, 22,049 cells; 55.4%; 3,073 hold buffers; clock 208.1 to 255.9 ps routed
     - rtm_tenth_pass.rst
   * - 53
     - rtm
     - the same checkout on run 53's bank (late leaf delay cells taken back and late leaves lifted, trunk rule five times the width); full sign-off, flat timing, scan shift, hand-off views, ``--release`` sign-off
     - +4.1 (sign-off, SS); flat +4.1 at SS
     - 0
     - +4.4 (sign-off, FF); flat +23.0 at SS, +0.0 at FF
     - 0
     - 0; sign-off: SIGNOFF PASS
     - 68,091 cells routed, filler and taps aside; 80.9%; flat insertion 583.0 ps, skew 114.8 ps at SS (92.3 TT, 79.9 FF)
     - rtm_tenth_pass.rst
   * - 54a
     - rtm_bank
     - trial of the tree stage and global route from run 54's placed bank (not kept): two hold passes, functional with ``SI`` left out at 6 and 15 ps, shift at 2 and 12 ps; 8 threads
     - -2.2 (global route, SS)
     - -3.7
     - +4.4 (global route)
     - -
     - -
     - 9,420 um2 at global route (9,388 in run 54); 1,535 hold buffers at the tree stage (2,519)
     - rtm_eleventh_pass.rst
   * - 54c
     - rtm_bank
     - as 54a with both passes at 10 ps (not kept); 8 threads
     - +39.7 (global route, SS)
     - 0
     - -5.0 (global route)
     - -
     - -
     - 9,394 um2 at global route; 2,594 hold buffers at the tree stage
     - rtm_eleventh_pass.rst
   * - 54d
     - rtm_bank
     - one hold pass at 6 ps at the tree stage and 15 ps at global route (not kept); 8 threads
     - +19.9 (global route, SS)
     - 0
     - +6.6 (global route)
     - -
     - -
     - 9,438 um2 at global route; 1,743 hold buffers at the tree stage
     - rtm_eleventh_pass.rst
   * - 54b
     - rtm
     - trial of the tree stage and global route from run 54's placed top (not kept): functional hold pass with ``SI`` left out at 21 and 15 ps, shift pass at 3 and 9 ps; 8 threads
     - +16.0 (global route, SS)
     - 0
     - -6.5 (global route, one scan link)
     - -
     - -
     - 79,640 um2 at global route (80,349 in run 54); 4,838 hold buffers at the tree stage (14,696)
     - rtm_eleventh_pass.rst
   * - 54e
     - rtm_bank
     - the routed clock balance on run 54's routed bank, then the ECO and final stages (kept in 9a91263); 8 threads
     - +107.6 (final stage, SS, bank alone)
     - 0
     - -
     - 0
     - -
     - clock spread 47.2 to 20.7 ps nominal at SS, 119 clock cells swapped, no cell added
     - rtm_eleventh_pass.rst
   * - 54
     - rtm_bank
     - clean checkout at 864bcca (leaves ordered by name, stage checksums, top supply pins cut at the outline, hand-off constraints written by the timer), ``make -k -j2 signoff`` and ``make handoff``; 8 threads a stage, detailed routing on 8
     - +19.6 (sign-off, SS)
     - 0
     - +1.2 (sign-off, FF)
     - 0
     - 0; sign-off: SIGNOFF PASS
     - 3,309.0 cells and 5,979 SRAM, 21,689 cells; 55.3%; 2,733 hold buffers; clock skew 45.1 ps (sign-off)
     - rtm_eleventh_pass.rst
   * - 54
     - rtm
     - the same checkout; full sign-off, flat timing, scan shift, hand-off views; 8 threads a stage, detailed routing on 14
     - -2.5 (sign-off, SS); flat -2.5 at SS
     - -2.5
     - +0.5 (sign-off, FF); flat +16.7 at SS, +0.5 at FF
     - 0
     - 0; sign-off: SIGNOFF FAIL (slack)
     - 68,221 cells; 80.9%; flat insertion 583.2 ps, skew 114.5 ps at SS (93.7 TT, 82.0 FF); bank pins 20 ps apart at the tree stage
     - rtm_eleventh_pass.rst
   * - 54b
     - both
     - a second clean build of 864bcca after run 54, ``make -k -j2 all``, the same thread counts
     - as run 54
     - as run 54
     - as run 54
     - as run 54
     - as run 54
     - every stage's checksum equal to run 54's but the top's placed.odb (8 cells mirrored differently)
     - rtm_eleventh_pass.rst
   * - 55
     - rtm_bank
     - clean checkout at 9a91263 (release 1.1: the bank's clock balanced on extracted arrivals after routing), ``make -k -j2 signoff`` and ``make handoff``; 8 threads a stage, detailed routing on 8
     - +15.6 (sign-off, SS)
     - 0
     - +1.2 (sign-off, FF)
     - 0
     - 0; sign-off: SIGNOFF PASS
     - 3,309.0 cells and 5,979 SRAM, 21,689 cells; 55.3%; clock skew 27.1 ps, port skew 10.4 ps (sign-off); 119 clock cells swapped
     - rtm_eleventh_pass.rst
   * - 55
     - rtm
     - the same checkout on run 55's bank; full sign-off, flat timing, scan shift, hand-off views; 8 threads a stage, detailed routing on 14
     - +9.1 (sign-off, SS); flat +9.1 at SS
     - 0
     - +4.9 (sign-off, FF); flat +11.7 at SS, +1.2 at FF
     - 0
     - 0; sign-off: SIGNOFF PASS
     - 68,146 cells; 80.9%; flat insertion 578.2 ps, skew 111.1 ps at SS (86.4 TT, 75.5 FF); bank sinks within 30.3 ps
     - rtm_eleventh_pass.rst
   * - 56a
     - rtm
     - trial of the top's routed clock balance on run 55's routed top and the routed bank's views (first form of the guard), then the ECO and final stages and flat timing; 8 threads
     - flat +2.8 at SS
     - 0
     - flat +11.7 at SS, +1.2 at FF
     - -
     - -
     - 39 clock cells swapped; top sinks 488.3 to 550.7 ps nominal before, 504.6 to 536.5 after; flat insertion 563.4 ps, skew 81.0 ps at SS (71.8 TT, 70.2 FF)
     - rtm_twelfth_pass.rst
   * - 56b
     - rtm_bank
     - trials of the guard on run 55's routed bank: a floor with no tolerance, then with the neighbours' swaps taken back, then the committed form; 8 threads
     - -
     - -
     - -
     - -
     - -
     - stopped on an endpoint at 1.76 ps (1.98 before); stopped on a spread of 37.2 ps after 48 cells went back; committed form 47.2 to 20.7 ps, 119 cells swapped, none taken back
     - rtm_twelfth_pass.rst
   * - 56c
     - rtm
     - trial as 56a with the bank pins pulled to the earliest pin (not kept); flat timing before the ECO stage; 8 threads
     - flat +0.2 at SS (before the ECO stage)
     - 0
     - flat -3.4 at FF (before the ECO stage)
     - -
     - -
     - bank pins within 1.3 ps; 66 cells swapped, 8 taken back; top sinks 504.6 to 541.0 ps; flat skew 85.7 ps at SS (68.0 TT, 68.1 FF)
     - rtm_twelfth_pass.rst
   * - 57
     - rtm_bank
     - clean checkouts at 964977f (two builds, 57 and 57b), stopped by the bank's routed clock stage; 8 threads a stage, detailed routing on 8
     - -
     - -
     - -
     - 0
     - -
     - bank routed spread 49.4 ps, 24.7 ps balanced, 41.9 ps after the guard took back 68 cells: over the 30 ps share, on which that form of the stage stopped; both builds wrote the same databases and log up to there
     - rtm_twelfth_pass.rst
   * - 56e
     - rtm
     - trial as 56a with the committed guard (setup kept at 10 ps, only wrong-way swaps taken back), then the ECO and final stages and flat timing; 8 threads
     - flat +7.9 at SS
     - 0
     - flat +11.7 at SS, +1.2 at FF
     - -
     - -
     - 35 cells swapped; top sinks 504.6 to 543.1 ps nominal; flat insertion 570.2 ps, skew 87.9 ps at SS (71.9 TT, 70.2 FF)
     - rtm_twelfth_pass.rst
   * - 58
     - rtm_bank
     - clean checkout at ee8d3d9 (release 1.1: the clock of both levels balanced on extracted arrivals after routing), ``make -k -j2 signoff`` and ``make handoff``; 8 threads a stage, detailed routing on 8
     - +13.0 (sign-off, SS)
     - 0
     - +2.1 (sign-off, FF)
     - 0
     - 0; sign-off: SIGNOFF PASS
     - 3,326.3 cells and 5,979 SRAM, 21,927 cells; 55.4%; 2,734 hold buffers; clock skew 29.6 ps, port skew 13.9 ps (sign-off); routed spread 49.4 to 24.7 ps
     - rtm_twelfth_pass.rst
   * - 58
     - rtm
     - the same checkout on run 58's bank; full sign-off, flat timing, scan shift, hand-off views; 8 threads a stage, detailed routing on 14
     - +11.8 (sign-off, SS); flat +11.8 at SS
     - 0
     - +0.6 (sign-off, FF); flat +17.0 at SS, +0.6 at FF
     - 0
     - 0; sign-off: SIGNOFF PASS
     - 68,865 cells; 81.0%; top sinks 494.2 to 556.7 ps routed, 492.2 to 546.2 balanced; flat insertion 573.5 ps, skew 105.0 ps at SS (78.3 TT, 67.9 FF)
     - rtm_twelfth_pass.rst
   * - 58b
     - both
     - a second clean checkout at ee8d3d9, ``make -k -j2 all``, started beside run 58; its top detailed route was killed for memory and run again after run 58's sign-off; 8 threads a stage, detailed routing on 8 and 14
     - -
     - -
     - -
     - -
     - -
     - the same checksums as run 58 for 27 of 32 files (the bank's 16, the top's synthesis to tree stage and its final netlist, GDS and SPEF); the top's five databases from global route on differ in 1,214 bytes each, with equal DEF and guides
     - rtm_twelfth_pass.rst
   * - 58c
     - rtm
     - trial of the routed clock stage on run 58's routed top with a setup margin of 2 ps (not kept); 8 threads
     - -
     - -
     - -
     - -
     - -
     - top sinks 492.2 to 546.3 ps, as run 58: the paths that held the south core tree missed before the stage
     - rtm_twelfth_pass.rst
   * - 59
     - both
     - clean checkout at 7456925 (first form of the port budgets at the neighbours' clock and of the bank's derived minimum delays), ``make -k -j2 signoff``; stopped at the top's tree stage when the review changed the constraints; 8 threads a stage
     - -
     - -
     - -
     - -
     - -
     - bank routed with minimum delays of -9 and -46.4 ps at every corner: 2,825 hold buffers at the tree stage, 9,471 um2 (56%)
     - rtm_thirteenth_pass.rst
   * - 60
     - rtm_bank
     - clean checkout at 9a4eac2 (the reviewed constraints and checks), ``make -k -j2 signoff``; the bank kept when 50047ce to 3c27668 changed only what does not act on it (run 60b); 8 threads a stage, detailed routing on 8
     - +10.2 (sign-off, SS)
     - 0
     - +0.7 (sign-off, FF)
     - 0
     - 0; sign-off: SIGNOFF PASS at 50047ce (the first sign-off, at 9a4eac2, failed its sdc check on an input minimum of +3.2 ps)
     - 3,392.0 cells and 5,979 SRAM, 22,783 cells; 55.8%; 2,829 hold buffers; clock skew 38.7 ps, port skew 16.8 ps (sign-off)
     - rtm_thirteenth_pass.rst
   * - 60
     - rtm
     - the same folder on run 60's bank: placement and tree stage at 9a4eac2, global route to final at 3fd96f0 and 3c27668 (the constraints read again on estimated and extracted wires, the ECO stage's hold swaps along the path); full sign-off, flat timing, scan shift, hand-off views; 8 threads a stage, detailed routing on 14
     - +2.1 (sign-off, SS); flat +2.1 at SS
     - 0
     - +2.9 (sign-off, FF); flat +17.6 at SS, +0.5 at FF
     - 0
     - 0; sign-off: SIGNOFF FAIL on the electrical check alone (``_41107_/Y`` 23.13 fF at SS against 23.04)
     - 71,323 cells; 81.2%; 11,966 hold buffers; top sinks 490.6 to 580.3 ps routed, 497.4 to 548.2 balanced; flat insertion 575.6 ps, skew 99.8 ps at SS (81.3 TT, 85.5 FF); output minimum delay missed at 47 bank return bits at FF (21.0 ps at worst)
     - rtm_thirteenth_pass.rst
   * - 60b
     - rtm_bank
     - a clean checkout brought from 50047ce to 3c27668, the bank from placement (synthesis to power grid copied from run 60); 8 threads a stage
     - -
     - -
     - -
     - -
     - -
     - the same placement, tree, global-route, routed, clocked, ECO and final databases, final netlist and views as run 60's bank; at 3fd96f0, which read the bank's constraints again after the estimate, its global route had differed (372 hold endpoints against 361)
     - rtm_thirteenth_pass.rst
   * - 61
     - rtm
     - run 60's folder copied; the ECO stage from the swaps on at 6bbf9b5 (routing ECO with a 3 ps budget margin), final and GDS; flat timing, sign-off (stopped in DRC); 8 threads a stage, detailed routing on 14
     - +2.09 (ECO stage, extracted, SS); flat +2.1 at SS
     - 0
     - +2.93 (ECO stage, FF); flat +17.7 at SS, +0.5 at FF
     - 0
     - 0 (detailed router, 180 nets); sign-off: routing check 24 M6 violations at the banks' clock pins (the trunk's tapers dropped), electrical passed
     - 92 delay cells at 86 bank outputs, one buffer at ``_41107_/Y``; flat ``budget_min`` +4.2 ps at TT, +1.7 at FF, -0.5 at SS (nine ``u_bank3`` return bits)
     - rtm_fourteenth_pass.rst
   * - 62
     - rtm
     - run 61's folder copied; the ECO stage at 209c202 (6 ps margin, the trunk's wires kept aside; a first detailed route was killed for memory beside run 61's sign-off), final and GDS; full sign-off, flat timing, scan shift, hand-off views; 8 threads a stage, detailed routing on 14
     - +2.1 (sign-off, SS); flat +2.1 at SS
     - 0
     - +2.9 (sign-off, FF); flat +17.7 at SS, +0.5 at FF
     - 0
     - 0 (detailed router, 395 nets, four iterations); sign-off: SIGNOFF PASS
     - 71,524 cells; 81.2%; 200 delay cells at 193 bank outputs and one buffer at ``_41107_/Y``; flat insertion 575.7 ps, skew 99.9 ps at SS (82.9 TT, 87.0 FF); every bank port within its maximum and minimum delay (3.0 ps spare at SS)
     - rtm_fourteenth_pass.rst
