Implementation runs
===================

Each row is one run of the flow in ``flow/flow.mk`` from a clean build directory, except
runs 10, 11 and 14, which repeated only placement on the power-grid database of the run
before them, with the change that their record describes. Timing is
at SS with 5% OCV on cells and nets, 10% on the SRAMs and 30 ps setup and 8 ps hold
uncertainty, on estimated wires and ideal clocks. Hold at this stage is only an indication,
since no clock tree exists yet. Figures that rest on the SRAMs' typical-only Liberty are
estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2) and utilization
     - record
   * - 1
     - rtm_bank
     - placement
     - not kept
     - not kept
     - not kept
     - 0.099
     - not routed
     - 8,810 at 58%
     - rtm_bank_first_place.rst
   * - 2
     - rtm_bank
     - placement
     - -25.6
     - -5,285
     - -10.2
     - 0.099
     - not routed
     - 8,897 at 52.4%
     - rtm_bank_first_place.rst
   * - 3
     - rtm_bank
     - placement
     - +5.9
     - 0
     - -10.1
     - 0.099
     - not routed
     - 8,910 at 52.5%
     - rtm_bank_first_place.rst
   * - 4
     - rtm_bank
     - placement
     - +19.4
     - 0
     - -10.1
     - 0.099
     - not routed
     - 8,911 at 52.5%
     - rtm_bank_first_place.rst
   * - 5
     - rtm
     - placement
     - -173.1
     - -87,909
     - -8.6
     - 0.099
     - not routed
     - 78,114 with the bank abstracts
     - rtm_first_place.rst
   * - 6
     - rtm
     - placement
     - -101.1
     - -35,442
     - -8.5
     - 0.099
     - not routed
     - 78,566 with the bank abstracts
     - rtm_first_place.rst
   * - 7
     - rtm
     - stopped in detailed placement (DPL-0033)
     - 
     - 
     - 
     - 
     - not routed
     - 
     - rtm_first_place.rst
   * - 8
     - rtm_bank
     - placement
     - +19.4
     - 0
     - -10.1
     - 0.099
     - not routed
     - 8,911 at 52.5%
     - rtm_bank_port_buffers.rst
   * - 9
     - rtm
     - placement
     - -62.3
     - -49,122
     - -8.6
     - 0.100
     - not routed
     - 78,165 with the bank abstracts
     - rtm_spine_density.rst
   * - 10
     - rtm
     - placement
     - -60.7
     - -26,138
     - +10.9
     - 0.099
     - not routed
     - 78,251 with the bank abstracts
     - rtm_spine_density.rst
   * - 11
     - rtm
     - placement
     - +2.3
     - 0
     - +10.8
     - 0.099
     - not routed
     - 78,186 with the bank abstracts
     - rtm_spine_density.rst
   * - 12
     - rtm_bank
     - placement
     - +27.9
     - 0
     - +8.6
     - 0.098
     - not routed
     - 8,968 at 52.8%
     - rtm_bank_port_buffers.rst
   * - 13
     - rtm
     - placement
     - -2.9
     - -3.6
     - +10.8
     - 0.100
     - not routed
     - 78,329 with the bank abstracts
     - rtm_spine_density.rst
   * - 14
     - rtm
     - placement
     - +12.3
     - 0
     - +10.7
     - 0.098
     - not routed
     - 78,364 with the bank abstracts
     - rtm_spine_density.rst
   * - 15
     - rtm_bank
     - placement
     - +14.5
     - 0
     - +8.8
     - 0.100
     - not routed
     - 8,976 at 52.9%
     - rtm_bank_port_buffers.rst
   * - 16
     - rtm
     - placement
     - +12.9
     - 0
     - +10.1
     - 0.100
     - not routed
     - 78,354 with the bank abstracts
     - rtm_spine_density.rst
