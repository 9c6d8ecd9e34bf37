First routed bank and its sign-off run
======================================

Run 22 routed the bank of run 21 in 72 minutes on 8 threads (25 optimization passes of the
detailed router to 0 violations), filled it, streamed the GDS and wrote the views. The full
``signoff run signoff/rtm_bank.toml`` on it took 22 minutes and ended::

  SIGNOFF FAIL rtm_bank (not signed off): 21 passed; failed: structure, routing, lvs,
  parasitics, slack, clocks, record

What passed: lock, size, design, equivalence, RTL match, crossings, electrical, corners,
placement, grid, exceptions, constraints, SDC, coverage (100% of lines and branches), bench and
gate-level simulation, macros, power (44.5 mW at SS, an estimate, since the SRAM power is only
the stated figure), static IR drop (0.70% against the bank's 1.0%), DRC (0 violations; 14,063
markers in the 13 rules that stock ASAP7 blocks also break, which sign-off does not judge) and
mutants.

.. list-table::
   :header-rows: 1

   * - check
     - the tool's line
     - cause
     - fix
   * - routing, lvs, parasitics
     - ``199 of 20128 signal nets open: net6059 (hold6060/Y ... does not reach ret_data[115]$_DFF_P_/SI)``
     - ``drt.tcl`` read back the guide file that global routing wrote before its incremental
       repair, so the 199 nets that repair added or changed had no guides and were left unrouted
     - the guides stay in the database and the file is no longer read (run 23)
   * - structure
     - ``1 constant outputs not listed ...: credit_waiter[1]``
     - at most one waiter is freed a cycle, so the upper bit of the waiter credit is always 0
     - listed under ``[[allow]]`` with that reason; the port keeps its width
   * - slack, setup SS
     - ``-0.038801 ns ... stage4_kind[0]$_DFF_P_/QN to u_data2.u_ram/wd_in[29]; 41 of 10075 endpoints``
     - global routing estimated +4.3 ps where extraction gives -38.8 ps on the SRAM write data
     - setup repair after the tree and after global routing with a 40 ps margin (run 23)
   * - slack, hold FF and TT
     - ``-0.021119 ns ... half_data[238]$_DFF_P_/QN to u_data1.u_ram/wd_in[110]; 530 of 10075``
     - hold was repaired at SS only, the one corner loaded in each session
     - the repair stages load SS and FF together (run 23)
   * - clocks
     - ``slew/func/TT: 64.031 ps (at most 60) ... half_data[164]$_DFF_P_/CLK``
     - the tree builder's own slew target
     - the clock nets are repaired to 60 ps at SS (run 23)
   * - record
     - ``runs/signoff.csv has no row for rtm_bank``
     - first run
     - the Makefile's sign-off targets run with ``--record``

Figures of run 22 from the report: clock latency 251 ps and skew 82 ps at SS (the bank's own
registers, after common-path credit), port-register skew 14 ps, 19,405 placed cells with
3,120 um2 of cell area and 5,979 um2 of SRAM, 54.2% utilization, 201,498 um of signal wire.

Run 23 repeats the bank from its clock tree with these fixes. With SS and FF loaded, hold
repair after the tree inserted 6,583 buffers (1,356 with SS alone), most of them on the fill
data, which crosses from the fill-buffer beat gate's tree into the twelve line-half gates'
trees; global routing added 508. Balancing those gated trees, so that the fill data needs no
hold buffers, is the next change to the bank's tree.
