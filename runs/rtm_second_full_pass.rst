Second full pass of both levels
===============================

This pass rebuilt the bank with the flow change of run 27 and took it to a routed GDS and full
sign-off three times (runs 29, 33 and 34), fixed the top's pipe request path in the RTL, and
took the top from synthesis through global routing (run 31) on the bank of run 29. The top's
detailed routing stopped in its first pass, so the top has no GDS or sign-off run yet.

Bank, runs 29 to 34
-------------------

.. image:: rtm_bank_routed.png

The routed bank of run 34 (M2 grey, M3 blue, M4 green, M5 orange, M6 magenta, drawn by
``flow/layout_png.py``).

Run 29 is the flow of commit 3a81cbb from synthesis: chains kept together behind each clock
gate, gated trees balanced, scan inputs buffered at stitch. Its placement was made before
placement read the constraints again after stitching, which changes nothing in the bank's
constraints. The clock tree needed 1,725 hold buffers (6,583 in run 23), and detailed routing
took 50 minutes on 8 threads to 0 violations. Sign-off cleared four of run 23's five misses
and found a new one::

  fail slew/func/SS: 63 pins over; worst _17905_/B 0.4359 ns (at most 0.32)
  fail setup/func/SS: -0.0075 ns (at least 0), stage4_kind[0]$_DFF_P_/QN to u_data1.u_ram/wd_in[7]

The slew misses sit on a fanout-52 net of the fill-data select tree (``net3808``, driven by a
``BUFx6f``), which the repair at global routing had left under 320 ps on its own estimate. The
repair at global routing now keeps a 15% slew and 10% capacitance margin. Run 33 repeated run 29
from global routing with that margin: 36 buffers on 20 nets, 964 hold buffers, 55 minutes of
detailed routing to 0 violations, and every electrical, clock and hold item passed. One setup
endpoint was left::

  fail setup/func/SS: -0.005074 ns (at least 0), stage4_kind[0]$_DFF_P_/QN to u_data1.u_ram/wd_in[7]

The path runs through the ``stage4_kind`` select buffers (``place3847`` and ``place3845``, 98 and
108 ps) and three hold buffers that the SRAM's 50 ps write-data hold needs. The tool's own
extraction read the same -5.07 ps, so the ECO stage could aim at it directly.

The ECO stage (``flow/eco.tcl``) went through three versions in this pass. The first (run 32)
repaired on the extracted database, destroyed the wires of the 36 changed nets, and cleared the
guides of the 21,318 untouched nets so that the router would leave them alone; track assignment
then touched only the changed nets, but the router stopped on a segmentation fault in its first
pass. The stage now changes threshold voltages only, which keeps every footprint and pin, so no
net needs the router. ``repair_timing -sequence vt_swap`` calls the global router's callbacks on
each swap, which either crashes (with no global routing loaded) or drops the wires of the swapped
cells' nets: the second version (first try of run 34) left three nets open, and sign-off's LVS
failed on them. The third version chooses the swaps in the timing session and makes them on an
untouched copy of the routed database. It swapped two buffers to SLVT::

  eco: place3847 to BUFx3_ASAP7_75t_SL
  eco: place3845 to BUFx2_ASAP7_75t_SL

With the pending rows that no longer failed removed, run 34's sign-off passes::

  SIGNOFF PASS rtm_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - bank, sign-off
     - run 23
     - run 29
     - run 33
     - run 34
   * - setup, SS (ps)
     - -5.0, 4 endpoints
     - -7.5, 1 endpoint
     - -5.1, 1 endpoint
     - +14.8, none missing
   * - hold, FF, functional and shift (ps)
     - -35.6 in shift mode
     - +0.7
     - +2.3
     - +2.3
   * - pins over the 320 ps slew limit
     - 10 to 14
     - 30 to 63
     - 0
     - 0
   * - clock-pin slew at TT (ps)
     - 63.3
     - 41.4
     - 42.1
     - 42.1
   * - clock latency, skew, port skew at SS (ps)
     - 255, 85, 22
     - 291, 71, 37
     - 291, 70, 37
     - 291, 70, 37
   * - placed cells, cell area, utilization
     - 25,281, 3,537 um2, 56.6%
     - 20,646, 3,204 um2, 54.7%
     - 20,699, 3,211 um2, 54.7%
     - 20,699, 3,211 um2, 54.7%
   * - IR drop, power at SS (estimates)
     - 0.70%, 44.7 mW
     - 0.70%, 44.7 mW
     - 0.70%, 44.7 mW
     - 0.70%, 44.7 mW

The scan shift simulation passes on run 33's routed netlist: all four chains, 4,723 flops checked
in place after 4,733 shift cycles (Icarus, 136 s). Run 34 differs from it only in two buffers'
threshold voltage.

Top, runs 30 and 31
-------------------

Run 30 kept the RTL's stage 1 but gave the page at the pipe port a compare of its own, so that
the port transfer would only select between two finished match vectors. It placed at +12.7 ps,
but after the clock tree the path from ``pipe0_req_valid`` to ``u_front.g_lane[0].u_lane.resp_match``
missed by 36.7 ps: synthesis had moved the transfer select back into the compare tree (about
500 ps of logic behind a 330 ps input budget), and the input budget counts from the mean clock
arrival while the lane registers were clocked 35 ps before it. Run 30's detailed routing then
stopped at pin access::

  [ERROR DRT-0073] No access point for u_bank2/credit_waiter[1] (rtm_bank).
  [ERROR DRT-0073] No access point for u_bank3/credit_waiter[1] (rtm_bank).

The north banks sit 143.1 um up, which is 12 nm off the die's 48 nm M4 grid, so their M4 pins
are off the top's tracks. A pin-access run with the north half on an M4 pattern of its own,
started at the north banks' origin, found every access point, and the floorplan now builds that
grid (``flow/north_tracks.tcl``). Run 31's global-routing database got the same grid from that
script before detailed routing, since its floorplan was made before the change.

Run 31 registers both compare results and the transfer bit and selects after the register, in
stage 1, where the paths from the match registers had about 95 ps to spare in run 30. Its
synthesis and placement read the early views of run 23's placed bank, and its clock tree,
routing and views those of run 29; the two banks have the same floorplan and pins.

.. list-table::
   :header-rows: 1

   * - top, SS and FF loaded
     - run 30
     - run 31
   * - setup after placement (ps)
     - +12.7
     - +12.0
   * - setup after the tree, before and after repair (ps)
     - -81.7 / -36.7
     - -88.0 / +21.0
   * - hold buffers after the tree
     - 5,470
     - 4,239
   * - setup after global routing (ps)
     - not kept
     - +22.4
   * - cell area after the tree
     - 79,466 um2 with the bank abstracts
     - 79,466 um2 with the bank abstracts

The tree of run 31 (the trunk of ``flow/clock_top.tcl`` with the bank's tree taken from run 29's
``clock.txt``), in its own arrival table at SS on placement parasitics::

  group                     sinks      min     mean      max
  u_bank0 spine registers     828    561.9    571.5    583.5
  u_bank3 spine registers     828    535.0    563.3    592.5
  core tree                  7755    514.6    545.4    567.9
  clk insertion 511.6 to 592.5 ps, skew 80.9 ps, window 510 to 565 ps

The insertion stays under 595 ps and the skew under 100 ps on this estimate, but the spine
registers of banks 0 and 3 sit 21.6 and 16.5 ps after their banks' port registers, against the
15 ps of the plan. The setup repair after the tree started at -88.0 ps on the return port's
clock-gate enable and ended at +21.0 ps. After global routing and its repair the setup slack was
+22.4 ps, but the hold repair stopped at -46.0 ps on shift paths into the ``side_ret_data``
registers (104 buffers added): with ``scan_en`` free the repair also times those paths for setup
at 943 ps, which leaves it no room to add delay, while sign-off times them at 10 ns in shift mode.

The reports written after that repair disagree with its log. They were made in functional mode
with the ``scan_in`` exceptions still removed for the hold repair, so their worst setup
(-378.2 ps) is the scan input path into the APB side's synchronizer, and their worst hold
(-423.0 ps at FF) is a return path into ``u_return.g_pipe[1].upper`` whose capture clock reads
872.6 ps of network delay at FF, far above the tree's estimate. That branch behind the return
port's clock gate was not examined further; the global-route estimate of its clock wires is the
first thing to read in the next run. The reports also list 98 slew and capacitance violations.

Detailed routing of run 31 (12 threads) stopped after 26 minutes in its first pass::

  [ERROR DRT-0255] Maze Route cannot find path of net bank_fill_data\[1004\] in worker of
  routeBox ( 227430 231420 ) ( 231420 235410 ).

Every failing net ends on an M6 pin of ``u_bank3``, the north-east bank, in the 2 um between
the spine's last rows (which end at x = 227.66 um) and the bank's edge (229.716 um). Those pins
are 143.1 um up, which is also off the die's 64 nm M6 grid (by 60 nm), and the north M4 grid of
``flow/north_tracks.tcl`` does not cover M6. The south-east bank has the same pins in the same
strip and no error was reported for it. The next step is to place the north banks on a common
multiple of the row height and the M4 and M6 pitches, 8.64 um, which a channel of 5.13 um gives
(the north banks at 138.24 um); that changes the die height to 271.35 um and the aspect ratio to
1.325, so the alternative of a north M6 grid like the M4 one is tried first at pin access.

Not run or not met in this pass
-------------------------------

- The top's detailed routing, GDS, final views and sign-off run.
- Flat timing across both levels on routed netlists, with insertion and skew at every sink, and
  the rebudget of the bank's port budgets from it.
- The scan shift simulation on a routed top.
- The top's shift-mode hold at global routing (-46.0 ps), which the flow's hold repair cannot fix
  while it times the shift paths for setup at the functional period.
