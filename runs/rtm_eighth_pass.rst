Eighth pass: the top's clock leaves, the trunk rule and the last slew misses
==========================================================================

Run 49's top sign-off failed on the trunk's non-default rule (routing, drc) and stayed open on
clock slew (36 pins) and data slew (13 pins). This pass traced each to its cause, fixed them at
the top's clock-tree, global-route and ECO stages, and made the first clean-checkout
``make signoff`` with ``make handoff`` (run 50). Nominal clock arrivals are at SS without
derates; insertion and skew as specified carry the constraints' 5% derates and the common-path
credit.

Causes
------

*Trunk rule.* The rule doubled the width on M4 to M7. M4's width rules (M4.W.3, M4.AUX.3) forbid
a doubled vertical M4 wire, and the router left 21 shapes it could not fix on the two trunk
nets, which the deck then flagged at the spine's centre line.

*Clock slew.* The 36 clock pins over 60 ps at TT sat on five leaf nets of the spine and core tap
trees. Each leaf's driver stood at the tree builder's branch point, up to 64 um from its
registers (``clknet_2_3_0_clk_u_bank3_spine_net_regs``: driver at x = 163.8 um, registers and
the four chain-end lockup latches at 188 to 227 um, 84.8 ps at TT). The tree scripts move leaf
drivers to their registers and split wide leaves, but only where a leaf drives registers alone.
These leaves also drove one of the builder's dummy loads (an inverter beside the driver), and one
drove the spill SRAM, whose clock had been hung on the nearest leaf, so both steps skipped them.

*Data slew.* The 13 pins over 320 ps at SS were on nets driven by a flop's QN or a lockup latch's
Q over 36 to 91 um (``u_return.g_bank[2].data[488]``: 19.5 fF, 250 ps on the global route's
estimate, 355 ps extracted). The ECO stage swaps the driver of a slew miss to SLVT, but skipped
sequential drivers.

Changes
-------

- Trunk rule: twice the spacing on M4 to M7, twice the width on M6 and M7 only
  (``flow/clock_top.tcl``).
- Top tree builder run with ``-dont_use_dummy_load``; the leaf balance levels the leaves
  instead. The spill SRAM gets a leaf buffer of its own beside it, fed from the input of the
  nearest core leaf (``flow/clock_top.tcl``).
- ECO stage: a flop or latch driving a slew miss is swapped to SLVT too, and kept only where
  hold at its output stays met (``flow/eco.tcl``).
- Run 50a then showed six slew misses on one scan-enable net of the stack gate's clones
  (``net16903``, 33 loads, BUFx16f): 235 ps on the global route's estimate, 346 ps extracted
  after its driver's swap to SLVT. The top's last electrical repair at global route now keeps a
  35% slew margin in place of 20% (``flow/grt.tcl``), run 50b.
- The scan shift simulations depend on the final databases (``flow/sim.mk``). In the first
  attempt of run 50 ``make -j2 signoff`` started them at once, on a netlist that did not exist.

Results
-------

Run 50a rebuilt the top from its clock-tree stage on run 49's placement and bank. Its tree stage
is run 49's within a few ps (clk insertion 504.0 to 575.7 ps nominal, both runs).

=========================================  ======================  ======================
top sign-off                               run 49                  run 50a
=========================================  ======================  ======================
verdict                                    SIGNOFF FAIL            SIGNOFF FAIL
setup, worst (SS)                          +11.9 ps                +10.1 ps
hold, worst (FF)                           +7.9 ps                 +0.1 ps
routing                                    21 shapes on the trunk  clean
drc                                        10 markers (M4)         clean
clock slew at TT (limit 60 ps)             84.8 ps, 36 pins        45.3 ps, none over
data slew at SS (limit 320 ps)             13 pins, 354.9 ps       6 pins, 345.5 ps
IR drop                                    1.16%                   1.29%
cells routed (taps and filler aside)       67,479                  67,912
hold buffers at the clock-tree stage       11,584                  13,187
=========================================  ======================  ======================

Run 50a's verdict is FAIL only because its pending list still held rows for routing, drc and
clocks, which then had nothing left to cover ("remove the row"). Those rows are removed. The six
slew misses are the only open item.

Run 50b repeated run 50a's global route with the wider margin, and the stages after it. The
last repair at global route inserted 137 buffers on 93 nets and resized 19 cells; the ECO stage
then found no slew miss on the extracted parasitics (run 50a: 34, of which 6 stayed).

=========================================  ======================  ======================
top sign-off                               run 50a                 run 50b
=========================================  ======================  ======================
verdict                                    SIGNOFF FAIL            SIGNOFF PASS
setup, worst (SS)                          +10.1 ps                +11.5 ps
hold, worst (FF)                           +0.1 ps                 +0.8 ps
clock slew at TT                           45.3 ps                 46.3 ps
data slew at SS                            6 pins, 345.5 ps        none over
IR drop                                    1.29%                   1.28%
cells placed                               67,912                  68,117
=========================================  ======================  ======================

::

  SIGNOFF PASS rtm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Run 50b's top sits on run 49's bank, which passed its own sign-off. Flat timing of that pair
(``make flat``'s script on both final databases) meets setup (+11.5 ps at SS) and hold at every
corner (+0.8 ps at FF) and the insertion target (593.8 ps at SS), and misses skew (136.4 ps at
SS, 101.9 at TT, 87.9 at FF passes) and the ``miss_valid`` budget (601.3 of 565.8 ps).

Run 50 is the first ``make signoff`` from a clean checkout, at the commit that carries run 50a's
changes and the fix of ``flow/sim.mk`` (before the global-route margin of run 50b).

=========================================  ======================  ======================
run 50 (clean checkout at fa392aa)         bank                    top
=========================================  ======================  ======================
verdict                                    SIGNOFF PASS            SIGNOFF FAIL
setup, worst (SS)                          +12.7 ps                -3.1 ps, 1 endpoint
hold, worst (FF)                           +4.5 ps                 +1.1 ps
clock slew at TT                           30.3 ps                 40.7 ps
data slew at SS                            none over               1 pin, 320.1 ps
routing, drc                               clean                   clean
IR drop                                    0.70%                   1.23%
cells placed                               21,310                  67,642
=========================================  ======================  ======================

::

  SIGNOFF PASS rtm_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL rtm (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS rtm_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults   (--release)

The top's one setup miss is ``u_front.resolve_slot[4]`` to
``u_front.g_lane[1].u_lane.staged_lookup[2]``, a path inside the core north tree, and its slew
miss (``_42016_/C2``) is 0.1 ps over; neither is in run 50b, whose global route keeps the wider
margin. The bank's clock view differs from run 49's (insertion 248.9 ps for 257.0), so the top's
repair saw other arrivals. The own checks of run 50:

==========================================  =========================================================
check                                       result
==========================================  =========================================================
floorplan, bank (final database)            FAIL: utilization 55.6% against 54% (listed)
floorplan, top (final database)             clean; SLVT 6.1%, aspect 1.301, channels 9.93 um
reset simulation (RTL)                      PASS
scan shift, bank                            PASS, 4 chains, 81 s
scan shift, top                             PASS, 21 chains, 1,588 s
flat timing SS                              FAIL: setup -3.1 ps, skew 129.9 ps; insertion 581.6 ps passes
flat timing TT                              FAIL: skew 101.6 ps; setup +155.7 ps, hold +8.6 ps
flat timing FF                              PASS: skew 85.0 ps, hold +1.0 ps
port budgets (SS, flat)                     ``fill_entry[2]`` 425.9 of 377.2 ps, ``miss_valid`` 596.0 of 565.8 ps
hand-off views (``make handoff``)           every view and report written (791 MB)
==========================================  =========================================================

Excerpts of the hand-off reports are in ``runs/rtm_handoff_run50_excerpts.txt``, and the routed
block (GDS drawn by ``flow/layout_png.py`` on M2 to M4) in ``runs/rtm_block_run50.png``.

What did not run or went wrong
------------------------------

- Run 50's first attempt ran the top's detailed routing beside run 50a's. The two took about
  29 GB each, and the kernel ended run 50's (out of memory) at 04:41. ``make handoff``, started
  next by the same script in the same build folder, rebuilt the top from its routing stage and
  wrote every hand-off view. Two top-level detailed routes must not run side by side on this
  machine.

- The pending list of fa392aa still held the rows for the top's routing, drc, clocks and
  electrical misses of run 49, which would have failed as stale. The top's and the bank's
  ``--release`` runs of run 50 read the rewritten list (only flat timing and the bank's
  floorplan check, both outside the sign-off command) copied into the checkout.
- The top's sign-off ran with ``-j 4``, not the ``-j 8`` of ``make signoff``, to share memory with
  run 50b's sign-off. The bank's ran from ``make signoff`` as written. The lock check is not
  applicable in a checkout outside the project folder.
- ``signoff run --release`` ran on the bank only; the top's would fail on its two misses.
- Release 1.0 is not made: the flat skew, flat setup, the two port budgets and the bank's
  utilization have not each had three attempts.
- The ECO stage's own after-report of run 50a reads a worst setup slack of -762.4 ps while every
  path group it lists and the sign-off meet setup; it was not traced.

Bank clock, traced
------------------

Run 50's bank spans 205.0 to 247.9 ps at the tree stage and 214.8 to 280.6 ps routed, with the
top's BUFx24 on its clock pin. Sink by sink, the ungated registers moved +0.8 ps on average
between the two, and the gated fill-buffer patches +11 to +40 ps. The latest patch
(``u_fill_buffer.line_entry[0].line_half[0]``, clone ``u_icg_part9``) holds registers at
x = 57 um and x = 83 um, on both sides of the data SRAM ``u_data1`` (x = 63.0 to 79.7 um). Its
leaves cross the SRAM, where M1 to M4 are blocked, and the placement estimate runs their wires
straight across it. The clock pin's net and the tree's root net cross ``u_data0`` in the same
way. In run 49 the root's two west branches routed 20 ps late (slew 84 ps for 31 ps on the
estimate); in run 50 the pin's net did instead, by 10 ps for every sink.

Two bank trials (run 50c, separate checkout, clock-tree stage only, not kept) tested the fix:

- moving each upper-level buffer of the ungated tree to the nearest spot from which its wires
  run clear of the SRAMs horizontally (the root moved 50 um): the tree stage read 204.4 to
  249.4 ps, as before. On the global route's parasitics the root's four branches read within
  0.6 ps of each other, as they already did in run 50, so only routing can judge it;
- also cutting the gate patches at the SRAM columns (194 clones for 126): the tree stage read
  246.2 to 293.6 ps with 1,213 leaf delay cells (472 before), since a few small patches came out
  late and every leaf was delayed to them.

The second trial was then routed in the same checkout (8 threads, not kept). Sink by sink, its
routed arrivals moved +3.6 ps on average from the tree stage (run 50: +16.8 ps), the gated sinks
+4.5 ps at most +17.8 (run 50: +11 to +40 ps) and the ungated ones -0.3 ps. Cutting patches at
the SRAM columns thus removes most of the gap between estimate and route. Its routed tree spans
242.2 to 311.3 ps, no narrower than run 50's, because the tree stage itself came out 48 ps wide
and 45 ps later. The few late patches that set the leaf balance's target must be found and
built earlier before the change can go into the flow. The first trial was not routed.
