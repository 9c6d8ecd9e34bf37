Top routing: run 37 global and detailed routing, global-route probes 38 to 40
=============================================================================

Run 37 is the top of the committed floorplan (north banks at 143.04 um, no cells in the lane
east of the spill SRAM) from its floorplan on, with run 31's synthesis; its placement and clock
tree are in the third full pass record. This record takes it through global and detailed
routing, and compares three global routes of its clock-tree database (runs 38 to 40) that look
for the cause of what went wrong. Timing is at SS with the derates and uncertainty of the
constraints; the stage reports of the flow load SS and FF together.

Run 37: global routing and the repair on it
-------------------------------------------

``flow/grt.tcl`` on run 37's clock-tree database (global-route adjustment 0.25 on every layer,
clock nets on M4 to M7 with the tree's non-default rules on 194 root and gated-root nets):

- The global route took 68 min and 121 congestion iterations: 50 that ended when the router
  took the non-default rule off one gated clock root
  (``clknet_0_u_front.u_freeze.stack_low_clk``, GRT-0273), then 21 more. It ended with no
  overflow, 1,068,753 um of wire, 59,028 nets; M2 38.3%, M3 47.2%, M4 40.9%, M5 36.8%, M6 26.1%
  and M7 21.2% of their derated tracks.
- The repair on routed estimates: 406 buffers on 216 nets for 220 slew and 1 capacitance
  violation; setup -91.2 ps to +28.3 ps against its 40 ps margin, 17 endpoints left (158
  buffers, 917 cells resized, 731 of them Vt swaps); hold, with ``scan_en`` free, 1,416
  endpoints from -24.6 ps to +10.0 ps with 411 hold buffers. Legalization moved cells 0.2 um
  on average and 25.4 um at most.
- The incremental global route of the changed nets that closes the stage left the stage's own
  reports far worse than the repair had made them: setup -1,522.3 ps (TNS -7,595.8 ps, 20
  violating paths), hold -68.1 ps, and 47 slew violations up to 4,707 ps. The worst paths run
  from bank 0's return registers (``u_return.g_bank[0].data[209]``) to the pipe return
  registers.

The cause is in the guides (``scripts/guide_map.tcl``, guides longer than twice the pins' half
perimeter plus 50 um): 433 nets are detoured, the worst with 822 um of guides for 43 um of half
perimeter. Their detours leave the spine's south third, run north to the channel between the
bank rows (y 133 to 143 um) or west over bank 0 on M7, and come back. Nets that the repair
touched were routed one at a time around the tracks that the first route had already filled,
without the congestion iterations that the first route had. The track-use map of run 37's
guides (``runs/rtm_guides_run37.png``, M2 to M7 from left to right, blue empty, green half,
red 90% of the tracks or more; ``scripts/guide_map.py``) shows where they were full::

  layer   bins >= 75%   bins >= 90%   spine south third: mean, bins >= 75%
  M2          699           243              0.39    275
  M3          870           252              0.46    327
  M4          311            52              0.39    182
  M5           78             2              0.37     54
  M6           15             0              0.29     13
  M7            0             0              0.20      0

M2 and M3 fill the spine while M5 to M7 stay mostly empty: with the same derating on every
layer, the router keeps short and medium nets low.

.. image:: rtm_guides_run37.png

Runs 38 to 40: global routes of run 37's clock-tree database
-----------------------------------------------------------

Each is a global route alone (50 congestion iterations allowed, no repair), on a copy of run 37's
clock-tree database, with the settings that the row names. Detoured nets by the same rule as
above; slew violations from ``report_check_types`` on global-route estimates. WNS here has no propagated clocks and only compares the runs.

.. list-table::
   :header-rows: 1

   * - run
     - adjustment M2 / M3 / M4 / M5 to M7
     - clock non-default rules
     - time
     - congestion iterations
     - wire (um)
     - detoured nets
     - slew violations
   * - 37
     - 0.25 everywhere
     - kept (one dropped by the router)
     - 68 min
     - 121
     - 1,068,753
     - 433 (after the repair)
     - 47 (after the repair)
   * - 38
     - 0.45 / 0.35 / 0.25 / 0.10
     - kept (one dropped by the router)
     - 44.6 min
     - 62
     - 1,043,926
     - 412
     - 143
   * - 39
     - 0.45 / 0.35 / 0.25 / 0.10
     - taken off all 194 nets
     - 6.6 min
     - 13
     - 1,016,136
     - 353
     - 42
   * - 40
     - 0.25 everywhere
     - taken off all 194 nets
     - 11.0 min
     - 19
     - 1,045,680
     - 404
     - 152

Taking the non-default rules off saves most of the time (runs 37 and 40, 68 and 11 minutes), as
the router's own GRT-0273 step had pointed to; derating M2 and M3 more and M5 to M7 less moves
wire up (M2 demand 287,379 in run 37 and 199,423 in run 39, M7 105,613 and 153,322), and gives
fewer detours, fewer slew violations and 3% less wire (runs 39 and 40). Run 39's guides fill
far fewer bins (``runs/rtm_guides_run39.png``; run 38's is
``runs/rtm_guides_run38.png``)::

  layer   bins >= 75%   bins >= 90%   spine south third: mean, bins >= 75%
  M2          153            18              0.28     46
  M3          208            11              0.34     76
  M4          164            18              0.34     84
  M5          206             0              0.36    103
  M6          125             6              0.36     76
  M7          111             0              0.25     17

.. image:: rtm_guides_run39.png

The next top run therefore takes the clock nets' non-default rules off before global routing,
derates M2 and M3 more and M5 to M7 less, and, after the repair, routes the whole top globally
again with its congestion iterations rather than only the changed nets, so that detailed routing
follows negotiated guides. A global route of 7 minutes makes the second route affordable.
None of these is yet in the flow.

Run 37: detailed routing
------------------------

``flow/drt.tcl`` on run 37's global routes, 14 threads, stopped after its fifth iteration
(``route_iterations`` 5): violations 41,355 after iteration 0, then 12,176, 10,727, 2,152, 1,184
and 856 as the router wrote them, in 3 h 11 min (39 h 34 min of CPU, 33.5 GB peak). The ECO,
final and GDS stages then ran (8 minutes). Routed layout of the top with the four banks
(``make build/rtm/final.png``):

The picture came out blank and was removed: stray placement-blockage boxes in the GDS (fourth
pass record) stretched its frame.

Sign-off run on run 37 (``signoff run signoff/rtm.toml``, -j 10, started on the final files).
It had not finished its drc and ir checks when it was stopped, so it gave no verdict and
recorded nothing; the checks that had ended::

  PASS lock size design placement bench coverage equiv parasitics corners gatesim rtl power
       mutants exceptions sdc
  FAIL structure    30 unread inputs not listed (APB pprot, pstrb and others)
  FAIL crossings    193 crossings with no entry; clk to pclk: no bound on the paths to
                    u_apb.u_acknowledge_sync.stage1 SI (a scan path)
  FAIL grid         634 supply pins on no net (cells added after global_connect), u_bank2's
                    VDD and VSS cut off from the grid (2,000 pins and shapes)
  FAIL electrical   slew: 90 pins at SS, worst 4.448 ns; capacitance 7 pins, worst 136.7 fF
  FAIL slack        setup func SS -1,335.5 ps (102 endpoints), TT -1,045.6, FF -882.3, all on
                    the detoured return nets; hold SS -18.6 ps (7), TT -30.3 (20), FF -38.5 (25),
                    on shift paths between chain neighbours
  FAIL macros       u_bank2 supply does not reach the grid; the bank's LEF differs from its
                    layout in 12 obstruction layers (LVTN, LVTP, RVTN, RVTP and more)
  FAIL lvs          2 of 7 items failed (details in the run's report, not read)
  FAIL routing      73 shorts, 2 supply opens (u_bank2/VDD on M6), and the detailed router's
                    remaining rule violations (end-of-line keep-out on M2 to M6, cut spacing)
  FAIL clocks       clock slew 236.3 ps at scan_lockup_6/CLK (466 of 11,128 pins over 60 ps)
  FAIL constrained  the clk to pclk crossing above

Flat timing across both levels on the routed netlists and their SPEF (``make flat``, one corner
a session)::

  corner   setup WNS    hold WNS   insertion max   skew
  SS       -1,335.5     -18.6      648.1 (> 595)   223.3
  TT       -1,045.6     -32.3      510.6           181.3
  FF         -882.2     -41.9      434.4           162.4

Every loaded driver had parasitics. The latest sink at SS is ``bank_req_tag[34]`` (648.1 ps),
a spine register whose clock net was among the detoured ones. The spine time used at each bank
port against the bank's budgets is in ``runs/rtm_port_budgets_run37_SS.txt``: most ports keep
100 ps or more, but ``fill_data`` (416.6 ps of 377.2), ``rst_n`` (389.7) and ``ret_data``
(644.8 of 565.8) are over, on detoured nets, and ``miss_valid`` is at its budget. The rebudget
waits for a top without the detours.

The scan shift simulation passes through all 21 chains on the routed netlists (``make
scan-sim-top``, 36 min).

Run 41: the new global-route stage on run 37's clock-tree database
------------------------------------------------------------------

``flow/grt.tcl`` with the top's new settings (clock nets' non-default rules off, the per-layer
adjustments of run 39, and a second whole global route after the repair), on a copy of run 37's
clock-tree database, run beside run 37's detailed routing on two cores: first route 8.7 min,
second 9.9 min, 28 congestion iterations in all, no overflow. The stage's reports give setup
-15.4 ps (TNS -26.6 ps) and hold -19.7 ps with SS and FF loaded, 30 electrical violation lines,
and 357 detoured nets by the rule above, against -1,522.3 ps, -68.1 ps, 54 lines and 433 for run
37. Its database (``build/top41/grt.odb``) is where the next detailed routing starts.
