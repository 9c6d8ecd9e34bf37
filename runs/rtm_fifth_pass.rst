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
