# openroad threads of every stage but detailed routing (route_threads)
set stage_threads 8

# synthesis
set clock_period 943

# bank views, from the placed bank up to placement and from the routed bank after it
set bank_view_dir build/rtm_bank/views
if {[info exists ::env(BANK_VIEWS)]} {
  set bank_view_dir $::env(BANK_VIEWS)
}
set black_boxes [list $bank_view_dir/rtm_bank_SS.lib]
set block_lefs [list $bank_view_dir/rtm_bank.lef]

# floorplan
# two bank widths and the spine across on whole sites, two bank heights and the channel up.
# the channel puts the north banks at 143.04 um, a whole number of M4 (48 nm) and M6 (64 nm)
# pitches, so that their pins lie on the die's tracks: at 143.1 um (a channel of 9.99 um, runs
# 24 to 35) they were off both grids, the router found no access point or path for some pins,
# and the north half needed track patterns of its own
set bank_width 129.708
set bank_height 133.11
set spine_width 100.008
set channel 9.93
# the core is the die and holds whole rows (0.27 um), so the die is 276.21 um tall and the north
# banks stand 60 nm below its north edge
set north_y [expr {$bank_height + $channel}]
set die_area [list 0 0 [expr {2 * $bank_width + $spine_width}] [expr {ceil(($north_y + $bank_height) / 0.27 - 1e-6) * 0.27}]]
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
# the span stops 1 um short of each bank edge: run 46 placed scan_in[8] and scan_in[13] at the very
# ends of the spine's south edge, against the banks' obstructions, and the router left its last 5
# violations there
set pin_span [list [expr {$bank_width + 1.0}] [expr {$bank_width + $spine_width - 1.0}]]
set pin_edge top
set port_edges {
  bottom {pipe* spill_* scan_*}
}

# scan: bank chains 0 to 15 pass through, then four core chains and one pclk chain
set scan_groups {clk 4 pclk 1}
set scan_first 16
set scan_banks {u_bank0 0 u_bank1 1 u_bank2 2 u_bank3 3}
set bank_chains 4

# power grid
set strap_pitch 5.4
set m7_pitch 10.8
# strap pairs (VDD, VSS) of the core grid: centre of the first strap at offset + k * pitch.
# M5 at 1.5 puts the spine's outer M5 pairs 1.33 um and 1.16 um inside the bank edges; at 0.3 the
# west pair stood 0.13 um from banks 0 and 2, the M6 straps ended there (the grid trims them to
# their last M5 via), and the router met their ends beside the bank pins: 180 of run 44's 268
# detailed-routing violations
set m5_strap {offset 1.5 width 0.12 spacing 0.072}
set m7_strap {offset 3.6 width 0.544 spacing 0.128}
# room kept between a port pin and a strap pair of the same edge
set pin_strap_clearance 0.3
# the chip's M8 straps over the block, for static IR
set m8_pitch 21.6

# placement
# the spine is a third full, and at 0.40 the placer spread its logic over the whole spine
set place_density 0.55
set min_layer M2
set max_layer M7
set sdc_func sdc/rtm_func.sdc

# clock tree and routing
# routing estimates read about 40 ps better than extraction at the SRAM write data
set setup_margin 40
# hold at FF read +10 ps at global route and -19.4 ps in sign-off (run 44): the routed clock of the
# return-port gates came 29 ps later than its estimate, so the repair keeps 25 ps
set hold_margin 25
# shift paths join neighbouring flops on one leaf, and keep the bank's margin
set shift_hold_margin 10
# sink clustering: the tool's defaults (run 44) left a 13-sink leaf across 63 um of fill-data
# registers, 101 ps of clock slew at TT in sign-off and 322 pins over 60 ps; 20 sinks within 25 um
# (run 46) still gave 21-sink leaves across 62 um on the core register tree, 143 ps and 956 pins
# over. the top leaves clustering at the tool's defaults again; run 48's long leaves were drivers
# left at their branch points, which the tree script now moves to their registers
set hold_buffer_percent 40
set clock_slew 60
# the global-route stage's electrical repair splits nets of more than 40 loads (flow/grt.tcl)
set repair_max_fanout 40
# the tree builder's nets are split until their loads span at most 30 um (flow/clock_top.tcl)
set clock_net_span 30.0
# gates with more than 16 registers, or wider than 20 um, are cloned by location, and every gate
# is an ICGx5, which drives its patch without a tree; clock wires over 100 um get repeaters
# (flow/clock_gates.tcl, flow/clock_top.tcl), the resizer putting the best spacing at about 150 um
set clock_gate_max_sinks 16
set clock_gate_max_span 20.0
set clock_gate_cell ICGx5_ASAP7_75t_L
set clock_wire_limit 100
# each tap tree's leaves are delayed up to the mean of its latest leaf: at the 98th percentile
# (trial of run 49) the last 2% stood up to 52 ps later, and setup between the two core trees
# missed by 167 ps
set clock_leaf_percentile 100
set clock_min_layer M4
set route_adjustment 0.25
# M2 and M3 filled the spine while M5 to M7 stayed mostly empty with 0.25 on every layer (run 37);
# derated one by one, the global route filled 90% of the tracks in 18 and 11 bins of M2 and M3
# in place of 243 and 252 (run 39)
set route_layer_adjustments {M2 0.45 M3 0.35 M4 0.25 M5 0.10 M6 0.10 M7 0.10}
set clock_ndr 0
set reroute_after_repair 1
# detailed routing runs alone at the top, on 14 of the machine's 15 cores
set route_threads 14
# detailed routing stops after 20 iterations. with the global routes of runs 37 and earlier its
# first two iterations left 37,000 to 41,000 and 10,000 to 12,000 violations, and each later one
# took up to 53 min; with the current global-route stage they left 23,999 and 4,779 (run 44)
set route_iterations 20
# the leaves are balanced again on extracted arrivals after routing, the bank pins to each other
# and the top's leaves into the banks' sinks (flow/clock_routed.tcl), which warns where every sink,
# the banks' included, spreads wider than the clock budget's 40 ps at SS, nominal
set clock_routed_spread 40.0

# floorplan targets held by scripts/check_floorplan.tcl
set aspect {1.30 0.02}
set max_slvt 32.0
foreach {bank orient row column} $bank_places {
  set macro_orient($bank) $orient
}
set macro_orient($spill_ram) $spill_orient
