Third full pass of the top
==========================

This pass took run 31's global-routed top into detailed routing with the north banks' M6 pins
on a track pattern of their own (run 35), found why its global routing had detoured nets and
clock wires around the spill SRAM, compared a floorplan that keeps cells out of the lane east
of that SRAM at global routing of the placed top (run 36), and started the top again from its
floorplan with both changes and the north banks moved onto the die's track grids (run 37). The
top has no routed database, GDS or sign-off run yet; the bank's run 34 stands.

Run 35: detailed routing of run 31
----------------------------------

Run 31's detailed routing had stopped with DRT-0255 (no path) from M6 pins of ``u_bank3``. At
143.1 um the north banks' M6 pins lie 60 nm off the die's 64 nm M6 grid. ``flow/north_tracks.tcl``
now gives the north half its own M6 pattern as well as the M4 one, from the north banks'
origin; applied to run 31's global-routed database (as the M4 pattern had been), it let pin
access and the first pass through. Detailed routing ran on 12 threads (the violation counts are
from ``build/rtm/routed.log`` of that run, copied before it was stopped)::

  iteration    violations   elapsed (min)
  0               37,335        36.6
  1               10,035        53.0
  2                8,470        44.8
  3                1,528        28.1
  4                  734         8.5
  5 to 9     665 to 487    2 to 3 each
  10 to 12   432 to 393    6, 9 and 11

After iteration 12 the 393 violations were mostly on M5 to M7 (M6 149, M7 53, M5 63: spacing,
end-of-line and shorts), each iteration was slower than the one before and used about 3.5 of
the 12 threads, and the run could not end in time for a sign-off run in this pass. It was
stopped after 3 hours 40 minutes, in favour of run 37, without a routed database.

Global-route detours around the spill SRAM
------------------------------------------

Run 31's reports after global routing listed 98 slew and capacitance violations, up to 1.35 ns
of slew against the 320 ps limit, on the leaf buffers of two gated clock trees
(``u_return.g_pipe[1].u_upper_gate`` and ``u_front.u_freeze.stack_low_clk``) and on data pins,
and a hold slack of -423.0 ps at FF whose capture clock read 872.6 ps of network delay. The same
path read in sessions of placement estimates gives 455.1 ps for that clock and +24.4 ps of hold,
both with the fast corner alone and with the slow and fast corners loaded together, so the
difference is not the mixing of corners in one session. It comes from the global routes: the
guides of each net of run 31's global-routed database, against the half perimeter of its pins,
show 556 nets routed more than twice their length plus 50 um (82 mm of extra wire), for
example::

  net                                                    pins   HPWL (um)   guides (um)
  clknet_2_3__leaf_u_front.u_freeze.stack_low_clk           9        74.4         627.6
  net23174 (hold buffer chain)                              2        37.8         554.0
  side_ret_data[442]                                        3        54.0         570.0
  clknet_2_3__leaf_u_return.g_pipe[1].u_upper_gate...      11        79.4         568.3

Most of them lie at 30 to 77 um up and run from x = 159 to 161 um to x = 198.5 um, that is
from the west side of the spill SRAM (x = 163.1 to 196.3 um, y = 30 to 76.8 um) to its east
side. The SRAM blocks M1 to M4, so over it the only horizontal layer is M6. Its read data (256
bits, 512 loads) feeds registers on both sides, although its pins face west, and the other
nets of those registers followed them.

Run 36: a lane without cells east of the spill SRAM
---------------------------------------------------

The floorplan now puts a placement blockage over the lane between the spill SRAM and the
east banks, on whole rows (``flow/floorplan_top.tcl``). Run 36 placed run 31's netlist with it
(early bank views, as run 31), and the same global routing without repair was run on run 31's
placed database and on run 36's (``global_route -congestion_iterations 50``, route adjustment
0.25, M2 to M7, clock from M4)::

  placed top                     run 31       run 36
  wire (guides, mm)               1,202        1,155
  global route wire (mm)            978          940
  nets > 2 x HPWL + 50 um           498          390
  extra wire on those (mm)         91.8         79.4
  slew report lines                 323           64
  worst setup, SS (ps)           -186.6        -23.6

Both databases routed with no overflow. The change is kept. Run 36 was stopped in its clock
tree stage when run 37 started.

Run 37: north banks on the die's track grids
--------------------------------------------

With a channel of 9.93 um in place of 9.99 um the north banks stand at 143.04 um, a whole
number of M4 (2,980) and M6 (2,235) pitches, and their pins lie on the die's tracks, so the
split track patterns are no longer built (``flow/north_tracks.tcl`` reports the banks on the
grid and changes nothing). The die keeps its 276.21 um of whole rows (the core is the die), so
the north banks end 60 nm below the north edge; the aspect ratio stays 1.301. The feed points
of the top's IR analysis, written again from run 37's power grid, are unchanged. Run 37 is the
flow of this commit from the floorplan on, with run 31's synthesis (same RTL and views).

Run 37 placed at +10.1 ps (run 31: +12.0 ps), 78,654 um2 with the bank abstracts, and the
floorplan check is clean on it (aspect 1.301, channels 9.93 um, 1.0% SLVT, all 21 chains traced
through 11,112 scan flops). Its clock tree, in the tree's own arrival table at SS on placement
parasitics::

  group                     sinks      min     mean      max
  u_bank0 spine registers     828    550.4    559.1    569.4
  u_bank1 spine registers     828    519.1    556.1    578.9
  u_bank2 spine registers     828    552.5    564.0    582.4
  u_bank3 spine registers     828    515.7    553.1    586.9
  core tree                  7755    509.7    534.4    575.0
  clk insertion 509.7 to 586.9 ps, skew 77.2 ps, window 510 to 565 ps

The spine registers of bank 2 sit 16.4 ps after that bank's port registers, against the 15 ps
of the plan. Setup repair after the tree went from -83.5 ps (the lane's ``port_lookup``
registers) to +24.4 ps, and the hold repair, with ``scan_en`` free, found 2,367 endpoints, the
worst -70.3 ps on a scan input (``bank_req_tag[60]``), and added 5,360 hold buffers (run 31:
4,239), most of them on shift paths between neighbouring chain flops clocked from different
branches. The stage's reports, in functional mode with the constraints read again, give setup
+4.0 ps and hold +10.0 ps with both corners loaded, 60,215 cells (3,335 SLVT, 5.5%) and 26 slew
violations, on the nets that the scan stitch created (lockup latches to the scan-out buffers,
up to 861 ps), which the repair at global routing buffers in its own session.

Run 37's global routing was still in its congestion iterations (extra iteration 12 of 50, an
hour in) when that run was stopped. It was run again later from the same clock-tree database,
and ``runs/rtm_top_routing.rst`` records it and the detailed routing.

Not run or not met in this pass
-------------------------------

- The top's detailed routing, GDS, final views and sign-off run.
- Flat timing across both levels on routed netlists, with insertion and skew at every sink, and
  the rebudget of the bank's port budgets from it.
- The scan shift simulation on a routed top.
- Where run 35's last 393 violations lay (the router writes its report only at the end), and
  where run 36's remaining 390 detoured nets lie.
- The top's hold buffers (5,360 in run 37), most of them on shift paths between chain
  neighbours on different clock branches.
