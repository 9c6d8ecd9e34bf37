Thirteenth pass: port budgets at the neighbours' clock, bank minimum delays as derived
======================================================================================

Release 1.1 (run 58) counted every port budget of the top from the block's own mean clock
arrival and gave the bank minimum delays looser than the specification's derivation, flat timing
never failed on a partition budget, and the floorplan check took its channel bound from the
setting that placed the banks (design review R45 to R48). This pass restored the four, reviewed
the change before layout, and laid the design out once more. Run 59 (7456925) was stopped at the
top's tree stage when the review changed the constraints again; run 60 is the layout of this
pass, and run 60b rebuilt its bank at the final flow commit.

Causes
------

*Port budgets.* Every budget of the specification belongs to a neighbour clocked at 595 ps at SS,
while the constraints counted it from the register nearest the block's mean arrival (497.8 ps
midway in run 58). On run 58's arrivals a pipe input launched at 595 ps loses about 65 to 80 ps
of the time the constraint assumed, and an output held only to 8 ps after the reference can
change before a neighbour clocked about 100 ps later has captured it.

*Bank minimum delays.* The constraints took 15 ps for the early and late difference below the end
of the leg where the derivation gives 25 ps at FF, and no hold time at the outputs.

*Checks.* Flat timing wrote every bank port's use of its budget but judged only whole paths. The
floorplan check held channels to ``max_channel``, which ``flow/rtm.tcl`` set to the channel that
places the banks, and its chain-end pattern ``*sync.stage1*`` missed ``u_apb_reset.stage1``.

Changes
-------

- ``sdc/rtm_neighbour_clock.tcl``, sourced by both modes' top constraints: every ``clk`` port
  delay refers to the reference register of ``at_mean_arrival`` and adds the neighbours' offset
  from it at the session's corner (neighbours at 595, 450 and 370 ps at SS, TT and FF; their
  early arrival at the reference's share; their hold time 13.3, 9.6 and 9.4 ps). Before the tree
  the window's middle stands for the registers (+91.5 ps on inputs, +18.5 ps on outputs).
- ``sdc/rtm_bank_boundary.tcl``: the bank's minimum delays from the derivation's terms at each
  corner (0 and -65.2 ps at SS, -4.3 and -52.5 ps at TT, -9 and -46.4 ps at FF); sessions with SS
  and FF loaded take FF's.
- ``scripts/flat_timing.tcl``: ``budget_max``, ``budget_min`` and ``untimed_ports`` in the
  verdict, per corner; tie-driven ports listed apart. Three bad cases in ``make flat-test``.
- ``scripts/check_floorplan.tcl``: channels of 10 um at most between the bank copies found in the
  database, and the synchronizer rule of ``flow/scan_rules.tcl``, which the stitcher shares and
  which now matches a bit of a wide first stage. Two bad cases in CI.
- ``flow/grt.tcl``, ``flow/clock_routed.tcl``, ``flow/eco.tcl``: the top's constraints are read
  again once the wires are estimated or extracted (below).
- The hand-off writes each level's constraints at SS, TT and FF.

Review before layout
--------------------

The first form (7456925) was worked through by hand and on a three-flop netlist in ``sta``
against the requirements and the specification's derivations. Seven faults were found and six
fixed (9a4eac2): the bank's minimum budget judged at SS and TT on FF's
figure, the neighbours' hold time taken as 6.4 ps at every corner (the kit's flops reach 13.3 ps
at SS), offsets before the tree optimistic by up to 51 ps, the synchronizer rule missing
``u_cdc_control.u_ctrl_sync.stage1[3]``, and the channel check skipped by a settings file
without ``aspect``. The seventh, output hold at SS taken at FF's offset in two-corner repair
sessions, was left: the output registers sit by their pins, so their paths are cell delay and FF
needs the most added delay, and sign-off judges SS on its own offset.

Run 60
------

Run 60 is a clean checkout of 9a4eac2. Three faults stopped it on the way, and each was mended
in the flow and the run carried on from the stage that the fix touched:

1. The bank's sign-off failed its ``sdc`` check: ``[0.0032, 0.3772] ns against the mean clock
   arrival at SS (min at most 0, ...)`` on every input in both modes. The derivation gives +3.2 ps
   at SS, more than a partition budget may give; 50047ce takes it as 0. The repair stages load SS
   and FF and take FF's figures, so the bank's layout does not depend on it.
2. The top's global-route stage reported -68.2 ps of setup and over 100 ps of output hold misses
   at its end, and its final report -95.2 ps on ``l1_fill_data`` inputs. The stages read the
   constraints in a new session before any parasitics, so the offsets were taken from arrivals
   without wire delay (191 ps at the inputs and 177 ps on output hold at FF on the tree database,
   against 46.7 and 90.1 ps routed). 3fd96f0 and d3b0f0a read the top's constraints again once the
   wires are estimated or extracted, in the global-route, routed clock and ECO stages; the bank's
   stages read them once, as before, since reading them again changed the bank (run 60b, first
   attempt: 372 hold endpoints at global route against 361). The top was run again from global
   route.
3. Flat timing at FF missed hold by 10.4 ps on ``mmu_req_page[0]``, against the neighbours' clock
   at 370 ps and a hold time of 9.4 ps (required 387.4 ps, data at 377.0 ps), beyond the ECO
   stage's reach of 8 ps. 3c27668 lets the stage take the failing path's cells to RVT, the flop
   first and then from the port back, to 2 ps: the flop and ``output789`` went to RVT, with five
   more cells on other paths (7 in all).

The bank was not built again in run 60's folder after 9a4eac2. Run 60b, a clean checkout brought
to each fix commit in turn and finally to 3c27668, built the bank from placement and wrote the
same placement, tree, global-route, routed, clocked, ECO and final databases, the same final
netlist and the same views (early and routed, LEF and Liberty at SS, TT and FF) as run 60, so run
60's bank is that of 3c27668. The top's placement and tree stage, whose sources are the same at
3c27668 and 9a4eac2, were kept; the top from global route on ran at 3fd96f0, whose global-route
and routed clock stages act at the top as those of 3c27668, and its ECO and final stages at
3c27668. Make's dates were brought up to the new stamps with ``make -t`` for the stages kept.

The top's routed clock stage found the top's 11,067 sinks at 490.6 to 580.3 ps (spread 89.7 ps),
brought them to 497.4 to 527.8 ps, and its guard took back 5 cells for the setup of
``u_front.u_xmq`` into the lanes' ``staged_lookup`` (-49.8 ps before the ECO stage), leaving 497.4
to 548.2 ps, 50.8 ps, over the 40 ps share (warning). The ECO stage left setup at +2.05 ps and
hold at +2.93 ps in its two-corner session. The global-route stage's own end report is the one
that the second fault misread; the final stage's report (``final/wns.rpt``) still reads the
constraints before its extraction is loaded, and its port figures are wrong in the same way
(listed below).

.. list-table::
   :header-rows: 1

   * - figure
     - run 58
     - run 60
   * - bank sign-off
     - PASS, setup +13.0, hold +2.1 ps
     - PASS, setup +10.2, hold +0.7 ps (output hold +4.3 ps at FF on ``miss_line[31]``)
   * - bank cells, hold buffers, routed utilization
     - 21,927, 2,734, 55.4%
     - 22,783, 2,829, 55.8%
   * - top sign-off
     - PASS, setup +11.8, hold +0.6 ps
     - FAIL on the electrical check alone (one pin 0.4% over its capacitance limit), setup +2.1, hold +2.9 ps
   * - top cells, hold buffers, utilization, SLVT
     - 68,865, 15,397, 81.0%, 6.3%
     - 71,323, 11,966, 81.2%, 6.9%
   * - nearest port at the neighbours' clock
     - not timed so
     - input ``port_lookup[14]`` +8.2 ps at SS, output ``mmu_req_valid`` +2.9 ps hold at FF
   * - flat setup (SS, TT, FF)
     - +11.8, +163.9, +219.5 ps
     - +2.1, +130.9, +188.2 ps
   * - flat hold (SS, TT, FF)
     - +17.0, +7.9, +0.6 ps
     - +17.6, +6.6, +0.5 ps
   * - flat insertion, skew at SS (TT, FF)
     - 573.5 ps, 105.0 ps (78.3, 67.9)
     - 575.6 ps, 99.8 ps (81.3, 85.5)
   * - bank ports over their maximum delay
     - not judged (nearest ``miss_valid``, 52.2 ps spare)
     - none (nearest ``fill_data[99]`` of ``u_bank0``, 8.4 ps spare at SS)
   * - bank ports over their minimum delay (SS, TT, FF)
     - not measured
     - 30, 9 and 47 ``ret_data`` and ``ret_ray`` bits, worst ``u_bank1/ret_data[504]`` 21.0 ps
       over at FF

Flat timing fails only on the minimum budgets. The spine's hold requirement at the bank's return
outputs reaches 67.4 ps after the copy's mean early clock arrival at FF where the bank's
constraint gives 46.4 ps: the top's return registers, clocked from the tap beside each bank pin,
arrive later than the bank's own port registers by more than the derivation's 15 ps
(``u_return.g_bank[1].data[510]`` is the die's latest sink at TT and FF), the imbalance of design
review R33. Flat hold is met at every corner, since the bank's hold repair keeps a margin over its
own constraints. Flat skew at SS passes for the first time (99.8 ps, between the top's
``pipe1_ret_ray[2]`` and ``u_bank3/data_address[1]``), with 0.2 ps to spare.

Checks of the new checks
------------------------

``scripts/check_floorplan_fails.sh`` rejects all four cases on run 60's databases; the former
check passes the 12 um channel set in the settings and the chain that ends on
``u_fill_buffer.stage1\[2\]``. ``scripts/flat_timing_fails.sh`` on run 60's final netlists and SPEF at SS
rejects its three cases on their own verdict lines: with ``u_bank1``'s clock 200 ps late,
``insertion_max`` (745.3 ps), ``skew`` (269.5 ps) and ``budget_min`` (103.4 ps over at
``u_bank1/req_set[0]``) fail; with 300 ps on the spine wire into ``u_bank1/req_ray[4]``,
``budget_max`` fails (39.7 ps over) while ``setup_wns`` of ``u_bank1`` passes at +16.1 ps, the case
that the former check passed; with the driver of ``u_bank1/req_ray[5]`` disabled,
``untimed_ports`` fails on that port. The design's own ``budget_min`` miss shows in the last two
cases as well, so each case is judged on its line, not on the verdict.

Not done, or seen and left alone
--------------------------------

- The minimum budgets at the return outputs (above), the bank's utilization and the top's one pin
  over its capacitance limit are listed misses. The top's sign-off failed its electrical check on
  ``_41107_/Y`` (AOI21x1 in SLVT driving lane 0's ``reenter_line[32]``, a long wire to four
  loads): 23.13 fF at SS and 23.43 fF at FF against 23.04 fF in every threshold-voltage flavor, so
  only a buffer, and a routing ECO with another sign-off, mends it. Every other check passed.
- The final stage's report reads the constraints before the extraction is loaded, so its port
  delays carry the bare-cell offsets (-95.2 ps of setup at ``l1_fill_data``, -147.8 ps of hold at
  ``spill_ready``). It is a report only; sign-off, flat timing and the hand-off reports read the
  parasitics first. It is not mended, because any change to the final stage's script rebuilds the
  final database of both levels.
- The top's global route ends 60 ps worse than its setup repair left it (-8.3 to -68.2 ps on the
  same path family): a fanout buffer that the later electrical repair inserts, ``fanout38890``
  (BUFx3 in RVT driving 40 loads, 98.8 ps at SS), sits on the lanes' ``staged_lookup`` paths. The
  ECO stage took it to SLVT. Not looked at further.
- Two-corner repair sessions take FF's output hold offset, so SS output hold is closed only in
  sign-off (run 60: +46.0 ps at SS on ``mmu_req_page[27]``).
- The neighbours' TT and FF arrivals are scaled from run 58's flat insertion, and their early
  arrival from the reference register's share; the requirements give neither.

Routed pictures of run 60: ``rtm_block_run60.png`` (the top with the bank's layout) and
``rtm_bank_routed_run60.png``. ``make handoff`` ran in run 60's folder at 3c27668
(exit status 0); excerpts of its reports are in ``rtm_handoff_run60_excerpts.txt``.
