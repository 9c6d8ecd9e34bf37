Fourteenth pass: the top's routing ECO at the bank returns and at one capacitance pin
=====================================================================================

Run 60 left the top one pin over its capacitance limit and flat timing the bank's output minimum
delay missed at return outputs (Thirteenth pass). Neither can be mended by a threshold-voltage
swap, the only change that the ECO stage made up to here, so this pass gave the top's ECO stage
new cells with their own routing, mended the final stage's report, and laid the routing ECO on
run 60's routed top twice (runs 61 and 62). The bank is run 60's.

Causes
------

*Return outputs.* The top's return registers ``u_return.g_bank[N].data`` are clocked from the tap
beside each bank pin later than the bank's own return registers, by more than the 15 ps balance
of the derivation (design review R33). The spine then needs the return data held up to 67.4 ps
after the copy's mean early clock arrival at FF where the bank's constraints give 46.4 ps. The
top's hold repair sees the bank through its timing view, whose real clock-to-output keeps flat
hold met, so it adds nothing on these paths: each return bit runs from the bank pin to its
register on a wire, with no cell to swap.

*Capacitance.* ``_41107_/Y`` (AOI21x1 in SLVT, the kit's largest AOI21) drives lane 0's
``reenter_line[32]`` on a long wire to four loads, 23.13 fF at SS and 23.43 fF at FF against the
23.04 fF limit of every flavor. Only a buffer mends it.

*Final report.* ``flow/final.tcl`` extracted and wrote the parasitics but never read them, so its
timing reports timed bare cells (run 60: -95.2 and -147.8 ps at the top, -47.7 ps of hold in the
bank).

Changes
-------

- ``flow/bank_insertion.tcl``: the routed bank's mean early and late clock arrival at its flops
  at SS, TT and FF, one corner a session, with the clock pin driven by a BUFx24 and the
  constraints' derates (``build/rtm_bank/views/insertion_<corner>.txt``): 221.56, 166.87 and
  136.28 ps early.
- ``flow/eco_route.tcl`` (after ``flow/eco.tcl``, whose result is kept as ``eco_swaps.odb``):
  every output of the four bank copies is judged at SS, TT and FF as flat timing judges it, from
  the latest hold requirement at the bank pin against the copy's clock-pin arrival plus the bank's
  mean early insertion and the output minimum delay. An output with less than the margin gets an
  RVT BUFx2 ahead of its spine loads, then another, up to six, each output keeping at least
  30 ps of setup. A pin over its capacitance limit gets a BUFx4 in SLVT beside it that takes over
  its net. Only the new cells are legalised (every other cell locked). Each edited net loses its
  wire and gets guides of its own: its pins' global-routing cells on their pin layers and the
  box of its pins, one cell wider, on M2 to M7.
- ``flow/eco_drt.tcl``: detailed routing of the edited nets with every other wire kept, the
  database written ahead of the extraction, then the budget, capacitance and slack reports on the
  routed result (``build/rtm/eco_route/``).
- ``flow/eco_budget.tcl``: the settings and procedures that both share.
- ``flow/final.tcl`` reads its written parasitics ahead of the constraints. The bank's final
  database, DEF, netlist and SPEF came out byte for byte as before (checked on run 60's bank);
  its report now reads setup +10.15 ps and hold +20.51 ps at SS.

Trials
------

Three forms of the routing stage failed on run 60's routed top before the one that stands:

1. With an incremental global route around the edits (``global_route -start_incremental`` and
   ``-end_incremental``), the router wrote every net's guides again from its own state, read from
   the routed database's guides, and 10,403 untouched nets' guides then missed their pins. The
   detailed router stopped on them (``checkConnectivity``). The edited nets now get guides of
   their own, and no global route is run.
2. Without the global route, but with an extraction in the editing session, the detailed router
   met 1.3 million violations from its first iteration on. The extraction had rewritten every
   wire of the database in its own order (74,506 nets, their encodings shortened) and dropped the
   router's patches, as the specification (Clocks, Structure) found for the routed clock stage.
   The editing session now reads ``flow/eco.tcl``'s parasitics of the same wires.
3. Run 61 (below) routed clean, but its sign-off failed the routing check: the detailed router
   writes every wire back and drops the tapers of nets with a non-default rule, and the placed
   trunk's bank pin nets then met the bank's obstruction at full width. ``flow/eco_drt.tcl`` now
   keeps those wires aside and puts them back after routing.

Run 61
------

Run 61 is run 60's folder copied, at 6bbf9b5. ``flow/eco.tcl`` ran again and wrote the same
database as run 60's ECO stage (``eco_swaps.odb``, same checksum). The routing stage then delayed
86 outputs with 92 cells (81 outputs one cell, 4 two, 1 three), least spare -20.1 ps before
(``u_bank1/ret_data[504]`` at FF) and +3.0 ps after by its estimate, and buffered ``_41107_/Y``.
180 nets were routed again: 325 violations after the first iteration, none after the second.
After routing its own estimate kept +2.4 ps (``u_bank1/ret_data[209]`` at FF), setup +2.09 ps and
hold +2.93 ps, and the worst capacitance pin was ``_41086_/Y`` with 5.93 fF to spare.

Flat timing of run 61 passed at TT and FF (``budget_min`` +4.2 and +1.7 ps) and failed at SS:
nine return bits of ``u_bank3`` were 0.1 to 0.5 ps over (``ret_data[260]``, 65.7 of 65.2 ps),
where the stage's estimate had kept 3.1 ps. Against flat timing the estimate was up to 3.8 ps
optimistic at SS, 2.7 ps at TT and 0.7 ps on the return outputs at FF, so the margin went from
3 to 6 ps (05ed1ec). Run 61's sign-off passed electrical (its one fail was the pending row left
with nothing under it) and failed routing on the tapers (trial 3); it was stopped in DRC.

Run 62
------

Run 62 is run 61's folder copied, at 209c202. The swap stage ran again and wrote the same
``eco_swaps.odb``. With the 6 ps margin the routing stage delayed 193 outputs with 200 cells (188
outputs one cell, 3 two, 2 three: 117 of ``u_bank1``, 1 of ``u_bank2``, 75 of ``u_bank3``, all
``ret_data`` and ``ret_ray``), least spare -20.1 ps before and +6.3 ps after by its estimate, every
delayed output keeping 533 ps of setup or more, and buffered ``_41107_/Y``; 201 cells were
placed (at most 1.7 um from where they were inserted) and 395 nets routed again. The
first detailed route was killed for memory, with run 61's sign-off beside it on the 48 GB machine,
and run 61's sign-off was then stopped. The second kept the wires of the 38 nets with a non-default rule (the placed trunk) aside, left
1,301, 84, 31 and 0 violations after its four iterations, and put all 38 wires back unchanged by
the router. After routing the stage's estimate kept +5.6 ps (``u_bank1/ret_data[48]`` at FF),
setup +2.13 ps and hold +2.93 ps. The final stage, now on its parasitics, reported setup +2.13 ps
and hold +17.74 ps at SS, sign-off's figures. Make's dates were brought up with ``make -t`` for the
stages kept (the bank's final stage, whose script changed, had written the same files in a
scratch folder).

.. list-table::
   :header-rows: 1

   * - figure
     - run 60
     - run 62
   * - top sign-off
     - FAIL on the electrical check alone, setup +2.1, hold +2.9 ps
     - PASS (28 checks), setup +2.1 ps at SS, hold +2.9 ps at FF, IR drop 1.24%, DRC and
       routing clean, worst capacitance ``_41086_/Y`` 17.11 of 23.04 fF
   * - top cells, utilization, SLVT
     - 71,323, 81.2%, 6.9%
     - 71,524 (200 delay cells, one buffer), 81.2%, 6.9% (4,929)
   * - flat setup (SS, TT, FF)
     - +2.1, +130.9, +188.2 ps
     - +2.1, +130.9, +188.2 ps
   * - flat hold (SS, TT, FF)
     - +17.6, +6.6, +0.5 ps
     - +17.7, +6.8, +0.5 ps
   * - flat insertion, skew at SS (TT, FF)
     - 575.6 ps, 99.8 ps (81.3, 85.5)
     - 575.7 ps, 99.9 ps (82.9, 87.0)
   * - nearest maximum delay
     - ``fill_data[99]`` of ``u_bank0``, 8.4 ps spare at SS
     - the same, 8.4 ps
   * - nearest minimum delay (SS, TT, FF)
     - -1.6, -10.9, -21.0 ps (30, 9 and 47 bits over)
     - +3.0 (``u_bank3/ret_data[506]``), +7.6, +4.7 ps
   * - nearest ports of the top
     - input ``pipe1_req_line[17]`` +8.2 ps at SS, output ``mmu_req_valid`` +2.9 ps hold at FF
     - +8.3 and +2.9 ps, the same ports

Flat timing passes at every corner, and ``make flat-test`` on run 62 rejects each bad case on its
own line while the design's lines pass: the late bank clock on insertion (745.6 ps), skew
(269.8 ps) and both budgets, the slow spine wire on ``budget_max`` (39.8 ps over at
``u_bank1/req_ray[4]``) with ``u_bank1``'s setup at +16.1 ps, and the untimed port on
``untimed_ports`` (``u_bank1/req_ray[5]``). The top's 21 scan chains pass ``make scan-sim-top`` on
run 62's netlist (38 min), and ``make handoff`` and ``make top-check-final`` ran in its folder
(exit status 0).

Not done, or seen and left alone
--------------------------------

- The bank's routed utilization (55.8%, 54% allowed by the floorplan check, 52% in the
  requirements) stays a listed miss; the bank was not laid out again.
- The imbalance of R33 stays: the top's return registers are still clocked later than the
  derivation's 15 ps balance, and the ECO stage makes up for it with 200 delay cells in the
  spine. Those cells are placed by the ECO stage alone; no earlier stage knows the minimum budgets.
- The ECO stage's budget estimate differs from flat timing by up to 3.8 ps at SS (run 61); the
  6 ps margin rests on that one comparison.
- The top's written functional constraints of run 62 give sign-off's slacks in a fresh OpenSTA
  session at SS, TT and FF (+2.13/+17.74, +130.87/+6.80, +188.17/+2.93 ps); the shift-mode and
  bank files were not loaded so.
- Sign-off with ``--release`` ran in run 62's folder on both levels (the bank of run 60, the top
  of run 62) and ended in SIGNOFF PASS at both (29 checks at the top, 28 in the bank); those runs
  wrote nothing to ``runs/signoff.csv``.
- Runs 61 and 62 were made in copies of run 60's folder. The top has not been built from a clean
  checkout with the routing ECO, and the ECO stage has run twice, on one routed database.
- The top's global route still ends about 60 ps worse than its setup repair left it
  (``fanout38890``, Thirteenth pass); not looked at further.

Routed picture of run 62: ``rtm_block_run62.png`` (the top with the bank's layout); the bank's is
``rtm_bank_routed_run60.png``. Excerpts of run 62's hand-off reports are in
``rtm_handoff_run62_excerpts.txt``.
