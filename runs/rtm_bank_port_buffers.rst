Bank clock driver, timing views and port buffers
================================================

Runs 8, 12 and 15 placed the bank again after changes to its constraints and to the
placement script that both levels share.

Clock driver and views
----------------------

The early sign-off run on the run 4 database failed its SDC check in both modes:

.. code-block:: text

   FAIL  sdc          18 of 20 items passed, 73 s
           fail driver/func: clk: no set_driving_cell for both edges, min and max
           fail driver/shift: clk: no set_driving_cell for both edges, min and max

Both bank SDCs now give ``clk`` the same BUFx2 as the data ports. The functional SDC skips
that line when ``bank_views`` is set, and ``flow/abstract.tcl`` sets it, because
``write_timing_model`` would otherwise count the driver into every arc of the views. The
views are written in one OpenROAD session for each corner (``rtm_bank_SS.lib``, ``_TT.lib``,
``_FF.lib`` and ``rtm_bank.lef`` under ``build/rtm_bank/views``), since a session with
several corners loaded gives every view the slow clock-to-output. With ideal clocks the
driver changes no arc yet: a view written with it had the same ``ret_valid`` table. It will
once the views come from a database with a clock tree. Run 8 (same flow as run 4 otherwise)
then passed the early run:

.. code-block:: text

   PASS  sdc          20 of 20 items passed, 67 s
   SIGNOFF PARTIAL rtm_bank (not signed off): 5 passed; ...

Port buffers
------------

Sign-off asks for a buffer at every port that switches, and at the top an unbuffered input
port (``pipe0_req_valid``, 34 fF of fanout) cost 117 ps behind its BUFx2 driver. The
placement script now runs ``buffer_ports`` ahead of global placement, and after the first
legalization it repairs setup once more on the legal wires and legalizes again. In run 12
the first repair took the bank from -40.9 ps (to the ``u_data1`` write data) to +18.1 ps,
and the second found nothing to repair. The input buffers took the input paths' hold from
-10.1 to +8.6 ps. The output buffers had followed their registers during global placement,
so each output register drove the wire to its buffer (``ret_data[478]`` left the port 220 ps
after the clock). From run 15 every port buffer is held at its pin through global placement
and released for repair and legalization. The outputs then leave within 173 ps
(``ret_valid`` in 94 ps, against 122 ps in run 12, and the budget allows 347 ps). Internal
slack fell to +14.5 ps, with the output register's data inputs on top.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - utilization
     - SLVT cells
   * - 8
     - +19.4
     - 0
     - -10.1
     - 52.5%
     - 1 of 16,470
   * - 12
     - +27.9
     - 0
     - +8.6
     - 52.8%
     - 2 of 17,266
   * - 15
     - +14.5
     - 0
     - +8.8
     - 52.9%
     - 7 of 17,302

Not checked
-----------

Hold is judged on ideal clocks only. Scan chains are still unstitched, so the early run
notes 4,723 SI pins without a driver. The views rest on the SRAMs' typical Liberty and
are estimates.
