# synthesis
set clock_period 943
set black_boxes {}
set block_lefs {}

# floorplan
# 52% of the placed cells, taps and srams, shaped so that the top comes out 1.30:1
set die_area {0 0 129.708 133.11}
set core_margin 0.54
set data_ram fakeram_256x128
set data_orient R0
set data_channel 8.0
set tag_ram fakeram7_128x64
set tag_orient MY
set macro_halo 2.0

# bank pins on the spine edge, north to south, kept clear of the tag sram's span
# fills arrive from the L1 side in the north, returns leave for the south edge, and
# clk sits at mid-height where the trunk reaches each bank pair
set pin_edge left
set pin_layers {M4 M6}
set pin_bands {
  fill     {fill_*}                                   86.0 108.0
  control  {miss_* ask_* credit_* init_done count_*}  76.0 86.0
  request  {rst_n scan_* req_*}                       54.0 76.0
  return   {ret_*}                                    1.0 54.0
}

# power grid
set strap_pitch 5.4

# placement
set place_density 0.62
set min_layer M2
set max_layer M6
set sdc_func sdc/rtm_bank_func.sdc

# floorplan targets held by scripts/check_floorplan.tcl
set utilization {50.0 54.0}
set max_slvt 32.0
set macro_orient($data_ram) $data_orient
set macro_orient($tag_ram) $tag_orient
