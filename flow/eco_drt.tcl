# the top's routing ECO, second part: detailed routing of the nets that flow/eco_route.tcl touched,
# every other wire kept, and the result on its own extraction. detailed routing runs before the
# timer loads the design, whose corners and parasitics would otherwise sit beside the router's
# memory (about 40 GB together in the first trial)
source flow/open.tcl
read_db $out/eco_placed.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set reports $out/eco_route

# detailed routing writes every wire back, and on a net with a non-default rule it drops the
# tapers, the segments at the pins drawn at the default width: run 61's ECO kept 63 of run 60's
# 258 TAPER segments, and sign-off's routing check found 24 M6 violations where the wide segments
# met the banks' clock pins. the wires of the untouched nets with a rule (the placed clock trunk)
# are therefore copied aside, detached from any net, and put back after routing
set file [open $reports/touched_nets.txt]
set touched {}
foreach name [split [string trim [read $file]] "\n"] {
  dict set touched $name 1
}
close $file
set kept {}
set index 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set holder [odb::dbNet_create $block eco_kept_wire_[incr index]]
  set copy [odb::dbWire_create $holder]
  $copy append [$net getWire]
  $copy detach
  odb::dbNet_destroy $holder
  lappend kept $net $copy
}
puts "eco_route: wires of [expr {[llength $kept] / 2}] nets with a non-default rule kept aside"

set_thread_count $route_threads
detailed_route -output_drc $reports/drc.rpt -save_guide_updates -verbose 1 -droute_end_iter $route_iterations
set_thread_count $stage_threads

# a kept wire goes back where the router left the net's wire of the same length in entries; a net
# that the router changed keeps the router's wire, and is named
set restored 0
foreach {net copy} $kept {
  set routed [$net getWire]
  if {$routed ne "NULL" && [$routed count] != [$copy count]} {
    puts "eco_route: [$net getName] was routed again ([$routed count] entries against [$copy count]); the router's wire stays"
    odb::dbWire_destroy $copy
    continue
  }
  if {$routed ne "NULL"} {
    odb::dbWire_destroy $routed
  }
  $copy attach $net
  incr restored
}
puts "eco_route: $restored wires with a non-default rule put back"
# written ahead of the extraction, which rewrites the wires in its own order and drops the
# router's patches
write_db $out/eco.odb

# the result on its own extraction
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $rc_script
set corners $::env(REPAIR_CORNERS)
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/eco_route_end.spef
foreach each $corners {
  read_spef -corner $each $out/eco_route_end.spef
}
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source flow/eco_budget.tcl
set worst_routed [budget_table $reports/budget_after.tsv]
puts [format "eco_route: least budget spare after routing %.1f ps (%s at %s)" {*}$worst_routed]
set left [worst_capacitance $reports/capacitance_after.rpt]
puts "eco_route: worst capacitance pin after routing: $left"
report_worst_slack -max > $reports/slack.rpt
report_worst_slack -min >> $reports/slack.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $reports/slack.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $reports/slack.rpt
report_check_types -max_slew -violators > $reports/slew_after.rpt
