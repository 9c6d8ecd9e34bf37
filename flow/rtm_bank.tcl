# synthesis
set clock_period 943
set black_boxes {}
set block_lefs {}

# floorplan
# 52% of (cells after scan swap, taps and srams), shaped so that the top comes out 1.30:1
set die_area {0 0 129.708 133.2}
set core_margin 0.54
set data_ram fakeram_256x128
set data_orient R0
set data_channel 8.0
set tag_ram fakeram7_128x64
set tag_orient MY
set compare_gap 6.0
set macro_halo 2.0
set channel_density 25

# bank pins on the spine edge, north to south
set pin_edge left
set pin_layers {M4 M6}
set pin_bands {
  fill     {fill_*}                                              96.0 132.0
  control  {miss_* ask_* credit_* init_done count_*}             84.0 96.0
  request  {clk rst_n scan_* req_*}                              58.0 84.0
  return   {ret_*}                                               1.0 58.0
}

# power grid
set strap_pitch 5.4

# placement
set place_density 0.62
set min_layer M1
set max_layer M6
set sdc_func sdc/rtm_bank_func.sdc
