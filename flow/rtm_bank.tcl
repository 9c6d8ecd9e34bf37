# openroad threads of every stage but detailed routing (route_threads)
set stage_threads 8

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

# scan, four chains on the bank's own ports
set scan_groups {clk 4}
set scan_first 0
set scan_banks {}
set bank_chains 4

# power grid
set strap_pitch 5.4

# placement
set place_density 0.62
set min_layer M2
set max_layer M6
set sdc_func sdc/rtm_bank_func.sdc

# clock tree and routing
# small leaf clusters keep the gated fill-buffer halves within a few ps of the ungated flops
set clock_cluster_size 20
set clock_cluster_diameter 25
# a fill line half's 256 registers span the fill strip, so each gate is cloned for every 16 of
# them within 20 um and one column between the srams (flow/clock_gates.tcl). each clone is an
# ICGx5 that drives its patch with no tree below it, as at the top
set clock_gate_max_sinks 16
set clock_gate_max_span 20.0
set clock_gate_cell ICGx5_ASAP7_75t_L
# every leaf is delayed up to the latest leaf's mean
set clock_leaf_percentile 100
# an sram's own clock buffer adds about 20 ps, and the wire to it about 0.3 ps a micron
set ram_clock_buffer BUFx4f_ASAP7_75t_L
set ram_clock_offset 20.0
set ram_clock_wire 0.3
# routing estimates read about 40 ps better than extraction at the SRAM write data
set setup_margin 40
set hold_margin 10
# the fill data crosses from the beat gate's tree into the line gates' trees, about 3,000 bits
# that need hold buffers at FF
set hold_buffer_percent 40
set clock_slew 60
# the global-route stage's electrical repair splits nets of more than 40 loads (flow/grt.tcl), as
# at the top: run 51's bank left a placement buffer with 68 loads at 334 ps of slew at SS
set repair_max_fanout 40
# the tree builder's non-default rules come off at global route (flow/grt.tcl)
set clock_ndr 0
set clock_min_layer M4
set route_adjustment 0.25
# the detailed route comes out the same on 8 and on 14 threads (runs 42 and 43)
set route_threads 8
set route_iterations 64
# the leaves are balanced again on extracted arrivals after routing (flow/clock_routed.tcl), which
# warns where they still spread wider than the bank tree's share of the skew at SS, nominal
set clock_routed_spread 30.0

# floorplan targets held by scripts/check_floorplan.tcl
set utilization {50.0 54.0}
set max_slvt 32.0
set macro_orient($data_ram) $data_orient
set macro_orient($tag_ram) $tag_orient
