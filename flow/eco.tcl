source flow/open.tcl
read_db $out/routed.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# extracted parasitics of the routed database at both corners
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/eco_start.spef
foreach each $::env(REPAIR_CORNERS) {
  read_spef -corner $each $out/eco_start.spef
}
set reports $out/eco
file mkdir $reports
report_worst_slack -max > $reports/before.rpt
report_worst_slack -min >> $reports/before.rpt

# every cell's master before the changes
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# slew, then setup, then hold in both modes
# the margin covers the difference between the tool's extraction and sign-off's
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 10 -skip_pin_swap
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_in*]
repair_timing -hold -hold_margin 5 -skip_pin_swap -max_buffer_percent $hold_buffer_percent

# only new and resized cells move
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
      [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# every net is routed again from its guide. a router run with the untouched nets' wires kept
# and their guides cleared stopped on a segmentation fault in its first pass (run 32), and one
# with both kept reworked the whole bank (run 26)
global_route -end_incremental
set routed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  odb::dbWire_destroy $wire
  incr routed
}
puts "eco: $routed nets to route again"
set_thread_count $route_threads
detailed_route -output_drc $reports/drc.rpt -save_guide_updates -verbose 1 -droute_end_iter $route_iterations

write_db $out/eco.odb
