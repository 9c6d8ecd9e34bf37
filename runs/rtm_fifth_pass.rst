Fifth full pass: strap ends, second electrical repair, bank sign-off
====================================================================

Runs 45 (bank) and 46 (top). The bank was rebuilt from synthesis with the rebudgeted constraints
of run 44's flat timing; the top from synthesis with the floorplan and grid changes below. Timing
is at SS with the derates and uncertainty of the constraints unless a corner is named.

Run 44's drc
------------

The drc check alone on run 44's GDS, streamed again without the stray blockage boxes
(``signoff run signoff/rtm.toml --only drc -j 4``), finished in 2,851 s on 202 of the die's 1,008
windows::

  OPEN  drc          3 of 10 items passed, 2851 s
        fail rule/M5.AUX.3: 9 of 'M5 may not bend' at (189.36, 276.06) ...
        fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (173.15, 276.06) ...
        fail rule/M6.AUX.3: 2 of 'M6 may not bend' at (129.84, 97.86) ...
        fail rule/M6.S.1: 6 of 'Min. vertical spacing between M6 : 32nm' at (129.90, 195.06) ...
        fail rule/M6.S.2: 54 of 'Min. horizontal spacing between M6 : 40nm' at (166.31, 0.08) ...
        fail rule/M7.AUX.3: 18 of 'M7 may not bend' at (197.73, 276.14) ...
        fail rule/M7.S.1: 2 of 'Min. horizontal spacing between M7 : 32nm' at (165.98, 0.12) ...
        note: 106122 markers lie in 16 rules that stock blocks break too, and are not judged

Every judged marker lies at the die's north or south edge among the port pins, or at
x = 129.84 to 129.96 um, where the spine's M6 straps ended beside the pins of banks 0 and 2. The
detailed router's own 268 violations of run 44 sit in the same places (``build/rtm/drt/drc.rpt``,
sorted by place and layer): 180 at the west spine edge on M4 to M6, 37 at the north edge and 51
at the south edge on M3 to M7.

Causes, read from run 44's power-grid database:

- The port pins were placed in the floorplan, before the grid, on M5 and M7 tracks that the
  strap pairs later covered: 238 of 1,418 pins overlapped a pair. The router then shorted
  ``pipe1_req_line[2]``, ``[30]`` to ``[32]`` and others to VSS on M7 at the south edge.
- The M5 straps at offset 0.3 um put the spine's west pair at x = 129.84 um, 0.13 um from the
  bank edge; the grid ends each M6 strap at its last M5 via, so the M6 straps ended there too,
  where the bank's M4 and M6 pins leave the bank. On the east side the last pair stood 2.5 um
  from the bank edge, and that side had one violation.
- The M6 pair nearest the north edge (offset 0.513 um) had its second strap 0.23 um outside the
  die, the spine's top row had its supply rail on the die edge with via stacks 23 nm outside
  it, and the M7 straps ran 9 nm past both edges (GRT-0041, wires outside the die area).

Changes:

- ``flow/floorplan_top.tcl`` keeps every port pin 0.3 um clear of the M5 and M7 strap pairs
  (``place_pins -exclude`` on both edges, 28 pairs an edge, from the same offsets and pitches
  that ``flow/pdn_top.tcl`` uses, now set once in ``flow/rtm.tcl``). On a scratch floorplan no
  pin overlaps a pair and the nearest stands 0.288 um from one; 7,280 slots for 1,418 pins.
- M5 straps at offset 1.5 um: the spine's outer pairs stand 1.33 um (west) and 1.16 um (east)
  inside the bank edges, and the M6 straps end there.
- M6 straps at offset 0.213 um: the outer pairs lie 69 nm inside the die at both edges. The row
  on the die's north edge is removed, as the south one was in run 42. The M7 strap ends are cut
  at the die edge after ``pdngen``, and a via outside the die stops the stage.

Second electrical repair
------------------------

Run 43's nine slew misses, all on one net, came from gate clones that the setup repair hung on a
net that the electrical repair had already sized: 321.9 ps at global route, 342.0 ps after
extraction, against 320. ``flow/grt.tcl`` now runs ``repair_design -slew_margin 20`` again after
the timing repair, and at the top, where the repaired netlist is routed again as a whole, once
more on the new route with its changed nets routed incrementally (run 44: 7 slew misses at global
route and 124 after extraction).

Top clock and hold settings
---------------------------

- Run 44's clock slew miss (101 ps at TT against 60) was at the far end of a 13-sink leaf that
  spanned 63 um of fill-data registers (``clknet_leaf_13_u_l1.g_bank[1].bank_clk``, driven by a
  BUFx8 at x = 162 um). The top's tree now clusters 20 sinks within 25 um, as the bank's does.
- Run 44's worst hold miss at FF (-19.4 ps, ``u_return.g_bank[0].data[242]`` to
  ``pipe0_ret_data[242]``) had its capture clock 77 ps after its launch clock, on the
  return-port gate's branch, whose leaf buffer drove 46 fF; at global route the same kind of path
  had read +10 ps. The top's hold repair margin is now 25 ps.

Bank: run 45
------------

``make bank-gds bank-abstract`` from synthesis, 25 minutes in all (detailed routing on 8 threads,
0 violations after 7 iterations). Global route: 26 slew repairs in the first electrical repair,
990 hold buffers, then 13 nets repaired in the second. The ECO stage found no slew miss and
swapped two launching flops for hold. Sign-off (``build/signoff/rtm_bank.log``)::

  PASS  drc          3 of 3 items passed, 752 s
        note: the deck ran on 37 of the die's 182 windows; --seed draws others
        note: 14736 markers lie in 12 rules that stock blocks break too, and are not judged
  figures: ... cell_area_um2=3217.1 wire_length_um=2.3366e+05 power_mw=44.681 period_ns=0.943
           setup_slack_ns=0.011233 hold_slack_ns=0.000508 timed_endpoints=21290 ...
  SIGNOFF PASS rtm_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The first run of this sign-off failed only because the pending row for the bank's electrical
check had nothing left under it; the row was removed and the run repeated. Hold is met by
0.5 ps, with no margin for the 4 to 6 ps that a bank loses inside the top in flat timing. The
floorplan check on the final database still reads 54.7% utilization against its 54% bound
(listed). Scan shift through the bank's four chains on the final netlist: PASS (66 s); the
reset simulation of both synthesized netlists: PASS.

.. image:: rtm_bank_routed.png

The bank's own clock tree, from the final database and its SPEF at SS (an ``openroad`` session
with ``flow/clock_arrivals.tcl``, sinks grouped by the clock gate above them)::

  group                              sinks     min    mean     max
  ungated                              881   279.6   302.2   315.0
  fill beat gate                       256   298.8   304.5   316.8
  fill line halves (12 gates)    256 each   279.5   299.0 to 319.9   351.4
  return gate                          519   325.4   338.2   347.6

The return gate's 519 output registers come 36 ps after the ungated flops on average, and two
fill halves (entry 4 half 1, entry 5 half 1) reach 351.4 and 343.6 ps on a few leaves. These set
the bank's range of 279.5 to 351.4 ps against the plan's 290 +/- 20 ps; the tree was not changed
in this pass.

Top: run 46
------------

``make top-place`` on the placed bank's views, then ``make top-gds`` on run 45's views. After the
clock tree (nominal arrivals at SS, from the stage log)::

  u_bank2 spine registers     828    543.1    561.3    585.3
  u_bank3 spine registers     828    520.9    552.3    598.5
  clk insertion 509.4 to 598.5 ps, skew 89.1 ps, window 510 to 565 ps

The global-route stage (about 65 minutes, most of it in the first electrical repair) repaired 66
slew misses, 215 setup endpoints (setup +24.2 ps after repair) and 3,162 hold endpoints, then 33
and 37 slew misses in the two further electrical repairs; it ended at setup -14.9 ps and hold
+2.6 ps on global-route estimates. Detailed routing (14 threads) took 30 minutes: 13,425
violations during iteration 0, 78 after iteration 4, 5 from iteration 8 to the cap of 20. All 5
are at ``scan_in[8]`` and ``scan_in[13]``, which the pin placer put at the ends of the span,
against the banks' obstructions. The ECO stage swapped 12 drivers of 37 slew misses and 4
launching flops for hold.

The routed top (GDS drawn by ``flow/layout_png.py``):

.. image:: rtm_routed_run46.png

Sign-off (``signoff run signoff/rtm.toml -j 12 --record``, 24 minutes): slack, lvs, drc (202 of
1,008 windows), grid, macros, levels and goals pass::

  figures: synth_cells=40235 die_area_um2=99277 cell_area_um2=9681.9 wire_length_um=8.9711e+05
           power_mw=202.72 period_ns=0.943 setup_slack_ns=0.004134 hold_slack_ns=0.000276 ...
  fail reset/presetn: ... stage 1 of 2 (u_apb_reset.stage1) must feed one flip-flop of its own
       clock and nothing else, and feeds apb_rst_n, scan_out[20]
  fail drop/VDD: 2.4916 % (at most 1.5), 15.7 mV at u_bank2 (64.854, 209.277)
  fail drop/VSS: 2.4141 % (at most 1.5), 15.2 mV at u_bank0 (64.854, 65.853)
  fail slew/func/FF: 22 pins over; worst _52490_/A2 0.3265 ns (at most 0.32)
  fail slew/func/TT: 143.2 ps (at most 60), u_front.g_lane[0].u_lane.port_lookup[4]$_SDFF_PP0_/CLK;
       956 of 11128 pins over
  fail rules/Metal_Spacing/M4: 2 ... inst:u_bank0 and scan_in[8], inst:u_bank1 and scan_in[13]

With the pending list rewritten for these misses, the run was repeated: SIGNOFF OPEN, 24 passed,
open crossings, routing, ir, clocks and electrical. The rows of run 44 for slack, lvs, drc,
levels, goals, faults and record were removed, as nothing failed under them.

Causes read from the run, and what the flow now does:

- Crossings: ``flow/scan_stitch.tcl`` kept chains off synchronizer first stages only when the name
  matched ``*sync.stage1*``; the reset synchronizers' ``u_apb_reset.stage1`` did not. Every
  ``stage1`` now counts, from the next placement.
- Routing: the port span stops 1 um short of each bank edge, from the next floorplan. The
  floorplan check, run with these settings on run 46's final database, lists the 28 port pins in
  that margin; with run 46's own settings it is clean.
- Clock slew: the 143.2 ps pin hangs on ``clknet_leaf_139_clk_core_net_regs``, 21 sinks over
  62 x 18 um, driven by a BUFx8; the clustering of 20 sinks within 25 um did not keep this leaf
  short, and gave more pins over the limit than the defaults of run 44 (956 against 322). The
  top is back at the default clustering; the long leaves still need to be traced in the tree
  scripts.
- IR: the drop rose from 1.01% to 2.49% with the same feed points and the same 300 M6 to M7 vias
  a net on each bank. A copy of the final database with the M7 strap ends put back where the
  grid generator left them reads the same 2.49% (``--only ir`` on a scratch configuration), so
  the cut at the die edge is not the cause. The cause is not found.

Flat timing of runs 45 and 46 (``make flat``, one corner a session)::

  corner   setup WNS   hold WNS   insertion max   skew
  SS         +10.7       +10.7      633.2 (> 595)   208.4
  TT        +156.2        +5.2      489.8           167.3
  FF        +210.0        +0.3      408.3           143.5

Setup and hold are met at every corner (run 44: hold -23.5 ps at SS). Every port is within its
budget at SS (``fill_data`` 333.5 of 424.4 ps). The latest sink is still a bank 3 spine register
(``u_return.g_bank[3].ray[5]``), the earliest a bank 1 fill-buffer flop.

Scan shift through all 21 top chains on run 46's netlist with run 45's: PASS (1,376 s).

Next top floorplan
------------------

A ``make`` after run 46 started the next top run with the settings above (port span 1 um clear of
the banks, every ``stage1`` kept off chain ends, default clustering) and was stopped after its
clock-tree stage. That stage read (nominal at SS)::

  clk insertion 516.1 to 590.6 ps, skew 74.5 ps, window 510 to 565 ps

against run 46's 509.4 to 598.5 ps and 89.1 ps. The run was not carried further, and no
figure of it stands anywhere else.
