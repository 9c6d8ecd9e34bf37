source flow/open.tcl
read_db $out/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
# a level may cap the fanout that the electrical repair leaves (repair_max_fanout): in run 46 a
# placement buffer drove 82 loads, 295 ps of slew at SS and 326.5 ps at FF against 320
if {[info exists repair_max_fanout]} {
  set_max_fanout $repair_max_fanout [current_design]
}
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
# a level may derate its layers one by one (route_layer_adjustments), else all alike
if {[info exists route_layer_adjustments]} {
  foreach {layer value} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $value
  }
} else {
  set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
}

# a level may route its clock nets without the tree builder's non-default rules (clock_ndr 0): at
# the top, the double spacing of the gated roots in the full spine kept the router in its
# congestion iterations for most of an hour (run 37; runs 38 to 40 compare), and in the bank the
# delay cells ahead of every leaf copied the rule onto 749 nets (run 49, against 39 in run 45),
# which made detailed routing four times slower. the placed trunk keeps its own rule
set block [ord::get_db_block]
if {[info exists clock_ndr] && !$clock_ndr} {
  set count 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
      $net setNonDefaultRule NULL
      incr count
    }
  }
  puts "grt: non-default rules taken off $count nets"
}

# global routing
set reports $out/grt
file mkdir $reports
# the guides stay in the database, where the incremental repair below updates them
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
# constraints whose port delays take the neighbours' offset from the clock arrivals as they are
# read (the top's) are read again on the routed estimates
if {[info exists ::rtm_neighbour_late]} {
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
}

# repair on routed estimates, with the changed nets routed again
global_route -start_incremental

# extracted wires load a long net more than the routing estimate does (up to 9% over the slew
# limit in run 23), so the electrical repair keeps a margin
repair_design -slew_margin 15 -cap_margin 10
if {[info exists bank_view_dir]} {
  source flow/bank_budgets.tcl
  set budget_exceptions [bank_budget_exceptions $bank_view_dir]
}
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
if {[info exists bank_view_dir]} {
  bank_budget_clear $budget_exceptions
}
# hold with scan_en free, so that the shift paths between neighbouring flops are repaired too. a
# level with a shift margin of its own repairs the functional mode first with its full margin: at
# the top's 25 ps, 10,190 of run 48's 15,931 hold buffers sat on shift paths with under 4 ps of skew
if {[info exists shift_hold_margin]} {
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -max_buffer_percent $hold_buffer_percent
} else {
  set shift_hold_margin $hold_margin
}
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_in*]
repair_timing -hold -hold_margin $shift_hold_margin -skip_pin_swap -max_buffer_percent $hold_buffer_percent
# gate clones and hold buffers load nets that the first electrical repair had sized: in run 43 three
# clones put one net 2 ps over the slew limit here and 22 ps over after extraction, so the
# electrical repair runs again on the repaired netlist
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
check_placement -verbose
# the incremental route takes the changed nets one by one around the tracks that the first route
# filled, and in run 37 it detoured 433 nets by up to 780 um. a level may route the repaired
# netlist again as a whole, with the congestion iterations (reroute_after_repair 1)
if {[info exists reroute_after_repair] && $reroute_after_repair} {
  global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_final.rpt -verbose
  # the new route moves wires, and run 44 left 7 slew misses here and 124 after extraction, so the
  # electrical repair runs once more on the new route, with its changed nets routed incrementally.
  # its margin is wider: a scan enable net of 33 loads read 235 ps here and 346 ps extracted in
  # run 50, after the ECO stage's swap of its driver
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin 35 -cap_margin 10
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_slew.rpt
  check_placement -verbose
}
estimate_parasitics -global_routing

# reports, with the constraints read again (functional mode, scan_in exceptions back)
read_sdc $sdc_func
set_propagated_clock [all_clocks]
report_worst_slack -max > $reports/wns.rpt
report_tns >> $reports/wns.rpt
report_worst_slack -min >> $reports/wns.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt

write_db $out/grt.odb
