Twelfth pass: the top's clock on extracted arrivals, two builds of one commit
=============================================================================

The first candidate of release 1.1 (run 55) passed the sign-off command at both levels and missed
flat skew at SS (111.1 ps against 100) and the bank's routed utilization (55.3% against 54%). The
bank sinks of the four copies already lay within 30.3 ps of each other; the worst pair was in the
top's own tap trees, ``u_return.g_bank[3].data[110]`` at 578.2 ps late against
``bank_fill_data[945]`` at 512.7 ps, and the four bank clock pins stood 6.9 ps apart on extracted
arrivals. This pass balanced the top's clock after routing in the same way as the bank's, fixed the
guard of that stage (design review R36, R37 and R39, then R40 to R44), removed the placement's
mirroring step and built the release commit twice. Run 57 (964977f) stopped at the bank's routed
clock stage; runs 58 and 58b are clean builds of ee8d3d9, the release commit, started side by side.
Nominal clock arrivals are at SS without derates.

Causes
------

*The top's tap trees.* Measured on run 55's routed top with extracted parasitics and the routed
bank's views, the top's 11,067 sinks on ``clk`` spread 62.4 ps (488.3 to 550.7 ps), against the
banks' sinks at 509.1 to 535.5 ps (pins 289.1 to 296.0 ps, and the views' 220.0 to 240.7 ps
behind them). The earliest were bank 3's fill registers on ``u_l1.g_bank[3].u_bank_gate`` clones
(488 to 494 ps, one cell below a leaf buffer of bank 3's tap), and the latest the core trees'
leaves that the tree stage had given two or three delay cells on the estimate, such as
``u_return.g_bank[3].u_held_gate.u_icg_part22`` below two BUFx2 (551 ps late). Flat timing sees
the same spread plus the early and late gap below ``clk_trunk_3``.

*The guard.* Timed on run 55's bank with a floor of the smaller of the slack before and 2 ps and
no allowance, the shift link into ``u_fill_buffer.line_entry[4].line_half[0].half_data[205]``
went from 1.98 to 1.76 ps of hold at FF with both its leaves' cells as they were: swaps below the
same leaf buffer's input net changed the pin capacitance there. Taking back the neighbours' swaps
in the same round as a leaf's own (run 57's bank) returned 68 cells for one leaf that drives
``init_done``, whose own swap alone held the endpoint. The reviewer of the top's stage found that
the first form cost 6.3 ps of setup on the die's worst path, ``u_front.resolve_slot[4]`` into
``u_front.g_lane[1].u_lane.staged_lookup[14]``: an RVT swap of
``clkbuf_4_0_0_clk_core_north_net_regs`` made the launch 6.8 ps later, and the ECO stage cannot
repair a path whose cells are SLVT already (design review R40 to R44).

Changes
-------

- ``flow/clock_routed.tcl`` runs at both levels. At the top, the four bank clock pins, each
  standing for its bank's sinks at the views' clock arrivals behind it, go to within 2.5 ps of
  their mean where one step allows, and then every clock cell from a leaf up to the end of its
  leg is taken one flavor faster where all its leaves lie above the banks' sinks and one slower
  where all lie below, from the tap down. In the bank, a leaf of a register that drives an output
  never goes to SLVT (R36). The stage reads arrivals up to the leaf's level only, which made the
  top's pass a matter of minutes.
- The guard keeps every endpoint at the smaller of its slack before and a margin, 2 ps for hold
  and the ECO stage's 10 ps for setup, less 0.5 ps for the load that a swap changes beside it. It
  takes back only swaps that moved a failing path's leaf the wrong way, one cell a round from the
  leaf up, and the neighbours' swaps one level up the tree a round only where none is left; a
  port stands for the register its delay refers to. The stage stops on an endpoint left under
  its floor and warns on a spread over the level's share (R39).
- ``flow/flow.mk``: the top's ``clocked.odb`` between detailed routing and the ECO stage, on the
  routed bank's views; ``make stage-sums`` includes it.
- ``flow/place.tcl``: no mirroring step.
- ``sdc/rtm_bank_func.sdc``: the minimum delays' comment gives their terms and points to the
  specification's derivation (R34).

Trials
------

Each trial ran the stage in a scratch folder on run 55's routed databases with run 55's bank
views (trial 58c on run 58's), at 8 threads, reading the stage's own extraction. Flat timing of a trial before the ECO
stage uses run 55's top SPEF, since the swaps keep every wire.

=====  ========  ===================================================  =====================================
trial  level     change                                               result
=====  ========  ===================================================  =====================================
56a    rtm       first form at the top, then the ECO and final        39 cells swapped, top sinks 504.6 to
                 stages and flat timing                               536.5 ps (488.3 to 550.7); flat skew
                                                                      81.0, 71.8, 70.2 ps at SS, TT, FF;
                                                                      setup +2.8 ps at SS (9.1)
56b    rtm_bank  guard floor with no allowance; then the              stopped on 1.76 ps (1.98 before);
                 neighbours' swaps taken back; then the committed     stopped on a spread of 37.2 ps after
                 form                                                 48 cells went back; 47.2 to 20.7 ps,
                                                                      119 cells, none taken back
56c    rtm       bank pins pulled to the earliest pin (not kept)      pins within 1.3 ps, 8 cells taken back
                                                                      for the return registers' setup, top
                                                                      sinks to 541.0 ps; flat skew 85.7 ps
                                                                      at SS before the ECO stage
56e    rtm       the committed form (setup floor 10 ps), then the     35 cells swapped, top sinks 504.6 to
                 ECO and final stages and flat timing                 543.1 ps; flat skew 87.9, 71.9, 70.2
                                                                      ps at SS, TT, FF; setup +7.9 ps at
                                                                      SS; hold +11.7, +8.9, +1.2 ps
=====  ========  ===================================================  =====================================

Trial 56a's form is what the reviewer of the top's stage timed. Trial 56e, the committed form on
the same routed top, kept the worst path's setup at the cost of 6.9 ps of skew at SS. A run of
the committed form on run 55's routed bank gave its earlier result exactly (119 cells, 47.2 to
20.7 ps, none taken back).

Runs
----

Run 57, two clean builds of 964977f, stopped at the bank's routed clock stage in both, with the
same log::

  clock_routed: balanced: 4728 sinks 271.4 to 296.2 ps (mean 285.6), spread 24.7 ps
  clock_routed: max init_done at -20.55 ps takes back 1 cells
  clock_routed: max ret_data[385]$_DFF_P_/D at -6.88 ps takes back 15 cells
  clock_routed: max u_data2.u_ram/wd_in[71] at -3.46 ps takes back 50 cells
  clock_routed: final: 4728 sinks 262.1 to 304.0 ps (mean 284.1), spread 41.9 ps
  Error: clock_routed.tcl, 591 clock_routed: sinks spread 41.9 ps, over 30.0 ps

All four misses share one launching leaf, ``clkbuf_leaf_16_clk_regs``, whose RVT swap the first
line took back; the neighbours' swaps went back in the same round before timing again. Run 57's
bank differs from run 55's from the tree stage on, because placement no longer mirrors cells.

Runs 58 and 58b are clean checkouts of ee8d3d9 in empty build folders, started together at the
flow's thread counts, the second build's top detailed route after the first build's. Run 58b's
first top detailed route was killed for memory (29 GB beside run 58's sign-off) and was run again
after that sign-off. ``make stage-sums`` of the two builds agree on 27 of the 32 files: every
stage of the bank, the top's synthesis, floorplan, scan, power grid, placement and tree stage, and
the top's final netlist, GDS and SPEF. The top's databases from global route on differ, each in
1,214 bytes, carried from global route::

  rtm/cts.odb     a43018531...  runs 58, 58b
  rtm/grt.odb     7e91d7cd6...  run 58
                  2230da3c7...  run 58b
  rtm/final.v     cef0dc7fe...  runs 58, 58b
  rtm/final.gds   5800f5e5f...  runs 58, 58b
  rtm/final.spef  72cf9ad18...  runs 58, 58b

The global-route logs are equal but for the run time, and so are the DEF written from both
global-route and both routed databases, every net's guides, every instance's place and
orientation, every net's and instance's id, and the global router's capacity and usage in every
cell of its grid, so the field that differs was not found. The routed clock stage printed the same
log in both builds. The top's placement now repeats, since the mirroring step is gone.

The bank of run 58 balanced from 49.4 ps to 24.7 ps, two cells taken back::

  clock_routed: routed: 4728 sinks 262.1 to 311.5 ps (mean 284.1), spread 49.4 ps
  clock_routed: max init_done at -20.55 ps takes back 1 cells
  clock_routed: final: 4728 sinks 271.4 to 296.2 ps (mean 285.2), spread 24.7 ps

At the top the bank pins came out of routing within 5.7 ps (267.1 to 272.8 ps), the stage's
window was 494.2 to 524.4 ps, and the top's leaves spread 494.2 to 556.7 ps. The balance brought
them to 494.2 to 524.6 ps, and the guard took nine cells back::

  clock_routed: balanced: 11067 sinks 494.2 to 524.6 ps (mean 509.1), spread 30.4 ps
  clock_routed: max u_front.g_lane[1].u_lane.staged_lookup[14]$_SDFF_PP0_/D at -15.72 ps takes back 2 cells
  clock_routed: max pipe0_ret_data[41]$_DFF_P_/D at -0.16 ps takes back 1 cells
  clock_routed: final: 11067 sinks 492.2 to 546.2 ps (mean 514.1), spread 54.0 ps
  WARNING: clock_routed: over the share: sinks spread 54.0 ps, share 40.0 ps

The south core tree's shared cells went back for the setup of ``u_front.resolve_slot`` into the
lanes' ``staged_lookup``, which launches from the north core tree, so the south core leaves with
four and five delay cells from the tree stage stayed at 538 to 546 ps. The same stage with a
setup margin of 2 ps (trial 58c) ended the same way, since these paths missed before the stage
and their floor is their slack before. The ECO stage then repaired them (flat setup +11.8 ps at
SS). Flat skew at SS is 105.0 ps, between ``side_ret_ray[6]`` (573.5 ps late) and a fill-buffer
register of ``u_bank3`` (514.9 ps late arrival).

The cause lies before the stage: the bank pins route about 19 ps earlier than the tree stage's
estimate (287.5 to 290.1 ps there) and the top's leaves about 12 ps earlier on average, while
their spread grows from 40.0 ps to 62.5 ps. Run 55's top came out of routing in the same way
(pins 289.1 to 296.0 ps against 309.7 to 312.6 ps at the tree stage), and there the balance had
room, because no setup path held the south core tree.

.. list-table:: Run 58 against run 55
   :header-rows: 1

   * - figure
     - run 55 (9a91263)
     - run 58 (ee8d3d9)
   * - bank sign-off
     - PASS; setup +15.6, hold +1.2 ps
     - PASS; setup +13.0, hold +2.1 ps
   * - bank clock skew, port skew, clock slew (sign-off)
     - 27.1, 10.4, 46.5 ps
     - 29.6, 13.9, 40.6 ps
   * - bank cells, hold buffers, routed utilization, IR drop
     - 21,689; 2,733; 55.3%; 0.93%
     - 21,927; 2,734; 55.4%; 0.87%
   * - bank routed spread, before and after the routed balance
     - 47.2, 20.7 ps
     - 49.4, 24.7 ps
   * - top sign-off
     - PASS; setup +9.1, hold +4.9 ps
     - PASS; setup +11.8, hold +0.6 ps
   * - top sinks routed, before and after the routed balance (nominal)
     - 488.3 to 550.7 ps; not balanced
     - 494.2 to 556.7 ps; 492.2 to 546.2 ps
   * - flat setup SS, TT, FF
     - +9.1, +131.7, +188.8 ps
     - +11.8, +163.9, +219.5 ps
   * - flat hold SS, TT, FF
     - +11.7, +8.9, +1.2 ps
     - +17.0, +7.9, +0.6 ps
   * - flat insertion at SS
     - 578.2 ps
     - 573.5 ps
   * - flat skew SS, TT, FF
     - 111.1, 86.4, 75.5 ps
     - 105.0, 78.3, 67.9 ps
   * - bank sinks in flat timing at SS, late arrival, all four copies
     - 530.4 to 560.7 ps
     - 514.9 to 547.1 ps
   * - nearest bank port budget at SS
     - ``miss_valid`` 32.6 ps spare
     - ``miss_valid`` 52.2 ps spare

Run 58's flat hold at FF, +0.6 ps, is a scan link inside bank 1's spine registers
(``u_return.g_bank[1].data[510]`` into ``data[200]``); the bank boundary keeps 3.6 ps.

The routed layouts of run 58 are ``rtm_bank_routed_run58.png`` and ``rtm_block_run58.png`` in this
folder, and excerpts of its hand-off reports are in ``rtm_handoff_run58_excerpts.txt``. The reset
simulation passed on the RTL and on both synthesized netlists, and the scan shift simulation on
all 4 chains of the bank and all 21 of the top.

Failed or not checked
---------------------

- Flat skew at SS misses in the release build: 105.0 ps (run 58), against 81.0 and 87.9 ps in
  trials 56a and 56e on run 55's routed top. The top's leaves come out of routing late against
  the banks' sinks, and where a setup path holds a tap tree the routed balance cannot bring them
  in. Aiming the tree stage's bank pins at their routed arrival, or moving the launching tree
  along with the capturing one, was not tried.
- The bank's routed utilization misses: 55.4% against 54%.
- The guard times SS and FF together with the functional constraints and ``scan_en`` free, not
  each mode and corner alone as sign-off does (R37, R40), and the banks' window counts the pin
  driver twice (R43).
- The delay that every branch shares still sits below the divide (R35).
- The hold margins set from the measured estimate error (trials 54a to 54d) are not in the flow,
  and the scan chains were not reordered to keep links inside clock patches.
- ``--release`` sign-off was not run on run 58.
- The top's databases from global route on differ between two builds of ee8d3d9 in 1,214 bytes
  whose field was not found; every netlist, GDS and SPEF is equal.
- Run 58's hand-off views were written after its sign-off; the integration notes' figures other
  than the clock arrivals rest on run 53.
