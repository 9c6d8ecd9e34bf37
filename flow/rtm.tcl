# synthesis
set clock_period 943
set black_boxes {build/rtm_bank/views/rtm_bank_SS.lib}
set block_lefs {build/rtm_bank/views/rtm_bank.lef}

# floorplan
# two bank widths and the spine across, two bank heights and the channel up, on whole sites and rows
set bank_width 129.708
set bank_height 133.11
set spine_width 100.008
set channel 9.99
set die_area [list 0 0 [expr {2 * $bank_width + $spine_width}] [expr {2 * $bank_height + $channel}]]
set bank_places {
  u_bank0 MY south west
  u_bank1 R0 south east
  u_bank2 MY north west
  u_bank3 R0 north east
}
set spill_ram fakeram7_64x256
set spill_orient R0
# the spill sram stands 30 um up, leaving the south strip to the port and return registers
set spill_y 30.0
set macro_halo 2.0

# ports within the spine on M5 and M7
set pin_layers {M5 M7}
set pin_span [list $bank_width [expr {$bank_width + $spine_width}]]
set pin_edge top
set port_edges {
  bottom {pipe* spill_* scan_*}
}

# power grid
set strap_pitch 5.4
set m7_pitch 10.8

# placement
# the spine is a third full, and at 0.40 the placer spread its logic over the whole spine
set place_density 0.55
set min_layer M2
set max_layer M7
set sdc_func sdc/rtm_func.sdc

# floorplan targets held by scripts/check_floorplan.tcl
set aspect {1.30 0.02}
set max_slvt 32.0
set max_channel $channel
set bank_columns {u_bank0 u_bank2 u_bank1 u_bank3}
foreach {bank orient row column} $bank_places {
  set macro_orient($bank) $orient
}
set macro_orient($spill_ram) $spill_orient
