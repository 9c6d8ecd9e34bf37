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
report_checks -path_delay max -group_path_count 5 -format end >> $reports/before.rpt

# setup misses left after routing, by threshold-voltage swaps only
# a swap keeps the cell's footprint and pins, so no wire changes. buffers or larger cells would
# need the router again, which either reworked the whole block or stopped on a fault (runs 26, 32)
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# a swap calls the global router, which must hold the routed guides by then, and the router then
# drops the wires of the swapped cells' nets (three nets left open in run 34). the swaps are
# therefore chosen here and made below on an untouched copy of the routed database.
global_route -start_incremental
repair_timing -setup -setup_margin 10 -sequence vt_swap -skip_pin_swap \
  -skip_gate_cloning -skip_buffer_removal -skip_last_gasp

report_worst_slack -max > $reports/after.rpt
report_worst_slack -min >> $reports/after.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $reports/after.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $reports/after.rpt
tee -quiet -file $reports/cells.rpt {report_cell_usage -verbose}

# the swaps on the routed copy
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "eco: the repair added or removed cells, which the routed copy cannot take"
}
set swaps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne $master} {
    lappend swaps [$inst getName] $master
  }
}
set copy [odb::dbDatabase_create]
odb::read_db $copy $out/routed.odb
set copy_block [[$copy getChip] getBlock]
foreach {name master} $swaps {
  [$copy_block findInst $name] swapMaster [$copy findMaster $master]
  puts "eco: $name to $master"
}
puts "eco: [expr {[llength $swaps] / 2}] cells swapped"
odb::write_db $copy $out/eco.odb
