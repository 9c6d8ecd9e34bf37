Sixth full pass: supply pins in segments, a routed bank clock view, top leaf balance
===================================================================================

Runs 47 and 48 (top) on the bank of run 45, and two bank trials (47a, 47b) that were not kept.
Timing is at SS with the derates and uncertainty of the constraints unless a corner is named;
clock arrivals quoted as nominal are at SS without derates.

The bank
--------

A ``make`` in the session before this one had rebuilt the bank from placement to its final
database with run 45's settings; its figures are run 45's to the last digit. The next top run
then wrote the bank's GDS again from that database, so the bank's own sign-off was run again on
it (``signoff run signoff/rtm_bank.toml -j 6 --record``)::

  figures: ... cell_area_um2=3217.1 wire_length_um=2.3366e+05 power_mw=44.681 period_ns=0.943
           setup_slack_ns=0.011233 hold_slack_ns=0.000508 ...
  SIGNOFF PASS rtm_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Static IR drop at the top
-------------------------

Run 46 read 2.49% on VDD at ``u_bank2`` (64.854, 209.277), the centre of the bank. The solver's
network for VDD, written from the sign-off's own IR script with ``write_pg_spice``, shows why:
the bank's supply terminal is one node joined by 1 mOhm to a single point on each of its 25 M6
pin straps, at the centre of each pin shape (x = 64.854 um), and nowhere else. With one shape a
strap, the whole bank's 71 mA entered at its middle column and had to cross up to 6.6 um of thin
M6 pin to the nearest M6 to M7 via.

- Run 46's database with only the bank's power (the top's cells at zero) read 15.7 mV at the
  bank; with only the top's cells, 6.4 mV (1.02%) at ``clk_u_bank0_spine``, beside the west bank
  pins at the spine's edge.
- The same database with each M6 supply pin written as segments between the top's M7 pairs read
  1.02% in all: the banks drop out of the worst nodes.

``flow/abstract.tcl`` now writes the bank's M6 supply pins in segments, cut midway between the
top's M7 pairs (which stand at 3.6 + 10.8k um, 1.216 um wide) for both the mirrored west copies
and the east copies, so that each segment has one pair at its centre; 1,250 segments in all. The
metal is the same. ``flow/pdn_top.tcl`` checks that every M7 strap over a bank lands on each of the
bank's M6 straps with one via array (12 x 25 = 300 a net on each bank in runs 47 and 48), and
stops otherwise; a copy of the grid with one via removed made it stop
(``u_bank0 VDD has 299 M6 to M7 vias, not 12 x 25``).

Run 47's sign-off read 1.16% VDD and 0.97% VSS, but with the banks at zero power, since the
bank's GDS had been written again and no bank sign-off had judged it yet; run 48's sign-off,
after the bank's run above, is the figure that counts (below).

Top: run 47
-----------

``make top-place`` then ``make top-gds`` from synthesis with the segmented bank abstract, the port
span 1 um clear of the bank edges, every ``stage1`` kept off chain ends and the default
clustering. Clock tree (nominal): 516.1 to 590.6 ps, skew 74.5 ps. Detailed routing ended at 0
violations. Sign-off (``-j 8``, 52 minutes): routing, crossings and lvs pass and drc passes
(2,763 s); slack fails with setup -5.5 ps at SS and hold -29.3 ps at FF (245 endpoints,
``u_return.g_bank[2].data[295]`` to ``u_return.g_pipe[0].upper[39]``); port skew 66.7 ps against
47.2 at SS; clock slew 121.3 ps at TT (1,215 pins); 7 slew misses at SS. Flat timing::

  corner   setup WNS   hold WNS   insertion max   skew
  SS          -5.5       -6.9      665.1 (> 595)   242.8
  TT        +171.9      -18.1      513.7           191.9
  FF        +220.5      -29.3      426.6           161.8

The latest sinks were the south return registers ``u_return.g_pipe[0].upper``; the earliest the
banks' fill-buffer flops. Scan shift through all 21 chains on run 47's netlist: PASS (1,620 s).
Run 47 was not kept: run 48 below replaces it.

The bank's clock as the top sees it
-----------------------------------

The top balances its tree to the bank's clock view. That view came from the bank's tree stage:
the placement estimate, with the bank's constraints driving its clock pin from a BUFx2. Run 45's
routed bank with its SPEF, timed with the pin driven by a BUFx24 as the top drives it, reads::

  group                     sinks    BUFx2 driver (constraints)   BUFx24 driver
  ungated                     881    266.3 to 300.0               230.0 to 265.5
  fill line halves (12)  256 each    266.1 to 334.7               231.7 to 300.2
  return gate                 519    309.9 to 331.1               275.5 to 296.6

The tree-stage view had put the bank at 289.5 to 342.7 ps (mean 319.0 at the port registers), so
the top had clocked the banks 35 to 45 ps early against its own registers; that was most of
run 46's flat skew (208.4 ps, late a top register, early a bank flop). ``flow/abstract.tcl`` now
writes ``views/clock.txt`` from the routed bank with its extracted parasitics and the clock pin
driven by a BUFx24: 230.0 to 300.2 ps, port registers at a mean of 274.1 ps.

Bank trials 47a and 47b (not kept)
----------------------------------

Both on a separate checkout, with the bank rebuilt from its clock tree.

- 47a: after the group balance, every leaf whose earliest register lay more than 15 ps ahead of
  the 95th percentile of the leaves' latest arrivals got delay ahead of its driver (141 leaves).
  The tree stage read 307.0 to 335.5 ps (28.5 ps), but the routed tree spread as before: 231.4
  to 298.0 ps with a BUFx24 driver.
- 47b: the same at the global-route stage on the global route's parasitics (223 leaves, 323
  buffers). The routed port registers came within 26 ps (268.9 to 294.5) but a few leaves came
  out 40 ps late after detailed routing (fill line half 1, half 0 at 259.5 to 332.8 ps), and the
  final database missed hold by 29.9 ps (``u_fill_buffer.beat_data`` to the line halves). One
  leaf had also taken 280 ps of buffers from a step measured before the new wires were routed.

Neither was kept; the bank stays at run 45.

Top: run 48
-----------

From run 47's placement, with the bank's routed clock view and these changes in
``flow/clock_top.tcl`` (new procedures in ``flow/clock_leaves.tcl``):

- A register that exchanges data with one bank only but lies more than 10 um beyond that bank's
  rows is clocked from the core tree: 223 of bank 2's and 183 of bank 3's, the return registers
  near the south edge that run 46 had clocked from the north taps 190 um away.
- Leaf nets of the tree builder whose registers span more than 30 um are split in two, the
  second half on a copy of the driver: 18 nets.
- In each tap tree, a leaf whose earliest register lies more than 20 ps ahead of the tree's 95th
  percentile of leaf arrivals gets delay buffers ahead of its driver: 1,965 buffers on 1,012
  leaves (964 of the core tree, 46 and 2 of the bank 1 and bank 3 spine trees). The balance
  measures every leaf before it inserts any buffer (one leaf at a time took most of an hour for a thousand leaves).
- The global-route stage's electrical repair splits nets of more than 40 loads (run 46's 22 slew
  misses at FF hung on one placement buffer with 82 loads).

Stage times: clock tree 42 minutes, global route 40, detailed route 36 (0 violations), ECO,
final and GDS 5. The clock-tree stage read (nominal)::

  u_bank0 pin                   1    273.9    273.9    273.9
  u_bank0 flops                 -    503.9    548.0    574.1
  u_bank2 spine registers     307    556.7    562.7    575.8
  core tree                  8796    509.3    522.9    563.2
  clk insertion 502.5 to 575.8 ps, skew 73.3 ps, window 510 to 565 ps

Global route: 59 slew and 113 fanout repairs, 1,020 setup endpoints, 4,699 hold buffers on 2,253
endpoints, then 73 and 41 slew repairs; it ended at setup -31.9 ps and hold -2.4 ps on
global-route estimates. The ECO stage swapped 11 drivers of 20 slew misses and 6 launching
flops for hold.

.. image:: rtm_routed_run48.png

Flat timing of runs 45 and 48 (``make flat``, one corner a session, 176 s each)::

  corner   setup WNS   hold WNS   insertion max   skew    late spread
  SS          -4.7      +25.6      625.2 (> 595)   155.3   106.7
  TT        +138.9      +10.5      479.2           126.1
  FF        +208.0       -1.9      400.0           115.7

Against run 46, skew fell from 208.4 to 155.3 ps at SS and hold is met at SS and TT (-1.9 ps at
FF). The latest sink at SS is ``bank_fill_data[492]``, the earliest ``u_l1.queue_line[399]``,
both top registers: the top's own tree now sets the skew. One bank port bus is over its budget:
``miss_valid`` uses 648.3 of its 565.8 ps at SS (``u_bank0``); ``req_tag`` and ``fill_data``
keep 4.0 and 13.5 ps.

Sign-off (``signoff run signoff/rtm.toml -j 12 --record``, 32 minutes; drc on 202 of 1,008
windows, 1,912 s)::

  PASS  crossings    11 of 11 items passed
  PASS  ir           2 of 2 items passed      (VDD 1.12% at clk_u_bank0_spine, VSS 0.99%)
  PASS  routing      6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  OPEN  slack        setup/func/SS: -0.005309 ns, pipe0_req_valid to u_front.alloc_line[27];
                     8 of 23790 endpoints miss, by 0.01735 ns in all
  OPEN  clocks       slew/func/TT: 133.1 ps (at most 60), bank_req_tag[30]$_DFF_P_/CLK;
                     1040 of 11128 pins over (port skew passes)
  OPEN  electrical   slew/func/SS: 9 pins over; worst scan_scan_out_0_buffer/A 0.3723 ns,
                     scan_lockup_0/Q 0.3651 ns (at most 0.32)
  figures: ... cell_area_um2=9798.9 wire_length_um=9.0717e+05 power_mw=205.8 period_ns=0.943
           setup_slack_ns=-0.005309 hold_slack_ns=0.000871 ...
  SIGNOFF OPEN rtm (not signed off): 26 passed; open: slack, clocks, electrical

The pending rows were written before the run from a run of slack, clocks and electrical alone
(``--only``, its own ``--out``); after it, the clocks row's wording was corrected (port skew
passes), its key unchanged.

Left as found, not traced in this pass: the clock slew misses (at the clock-tree stage only 18
leaf nets spanned more than 30 um, and all were split, so the long nets behind the misses are
not known); the slew misses at SS on chain 0's lockup latch and its port buffer; the setup miss,
a port path into the front.

Scan shift through all 21 top chains on run 48's netlist with run 45's: PASS (1,753 s).

The own floorplan check on run 48's final database: utilization 81.1%, SLVT 5.3%, aspect 1.301,
channels 9.93 um, 21 chains tracing all 11,112 scan flops; it fails on one pin, ``scan_in[8]``,
whose box starts at x = 130.704 um, 4 nm inside the 1 um margin beside ``u_bank0``: the pin
placer keeps pin centres within the span and the check reads box edges (listed).
