source flow/open.tcl
# from the routed database with its clock balanced on extracted arrivals
read_db $out/clocked.odb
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
# constraints whose port delays take the neighbours' offset from the clock arrivals as they are
# read (the top's) are read again on the extracted wires
if {[info exists ::rtm_neighbour_late]} {
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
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

# a cell of the same size in another threshold-voltage flavor, or nothing
proc flavor {inst vt} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base old] || $old eq $vt} {
    return ""
  }
  set cell [get_lib_cells -quiet */${base}_ASAP7_75t_$vt]
  if {[llength $cell] == 0} {
    return ""
  }
  return [lindex $cell 0]
}

# slew misses left after routing: the driver of each pin over its limit takes the super-low
# threshold voltage, whose stronger drive keeps the footprint and the wires. a flop or lockup
# latch that drives a long scan or data wire (run 49: 13 pins up to 355 ps, 250 ps on the global
# route's estimate) swaps too, but only where its earlier output keeps hold met
report_check_types -max_slew -violators > $reports/slew_before.rpt
set file [open $reports/slew_before.rpt]
set slew_pins {}
foreach line [split [read $file] "\n"] {
  if {[string match "*VIOLATED*" $line]} {
    if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      error "eco: unread slew line: $line"
    }
    lappend slew_pins $pin
  }
}
close $file
set slew_swaps 0
foreach pin [lsort -unique $slew_pins] {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {[llength $net] == 0} {
    set net [get_nets -quiet -of_objects [get_ports -quiet $pin]]
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set cell [flavor $inst SL]
    if {$cell eq ""} {
      continue
    }
    set old [get_lib_cells -of_objects [get_cells -of_objects $driver]]
    replace_cell [get_cells -of_objects $driver] $cell
    if {[[$inst getMaster] isSequential] && [get_property $driver slack_min] < 0} {
      replace_cell [get_cells -of_objects $driver] $old
      continue
    }
    incr slew_swaps
  }
}
puts "eco: $slew_swaps drivers of [llength $slew_pins] slew misses swapped"
report_check_types -max_slew -violators > $reports/slew_after.rpt

# hold misses of up to 20 ps: the cells of the failing path take the regular threshold voltage,
# which adds a few picoseconds each, the launching flop first and then the path's cells from the
# endpoint back, until the endpoint keeps 2 ps of hold. a swap stays only where it raises the
# endpoint's hold slack and the cell's own setup slack stays above the margin
set hold_reach 20
set hold_target 2
set hold_swaps 0
set misses {}
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
  set cells {}
  foreach point [get_property $path_end points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $cell] && [get_property [get_property $point pin] direction] eq "output"} {
      lappend cells [get_full_name $cell]
    }
  }
  lappend misses [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] $cells]
}
# a path end is gone once a cell is replaced, so the misses are listed first
foreach miss $misses {
  lassign $miss endpoint_name slack cells
  if {$slack < -$hold_reach || ![llength $cells]} {
    continue
  }
  set endpoint [get_pins -quiet $endpoint_name]
  if {![llength $endpoint]} {
    set endpoint [get_ports $endpoint_name]
  }
  foreach name [list [lindex $cells 0] {*}[lreverse [lrange $cells 1 end]]] {
    set before [get_property $endpoint slack_min]
    if {$before >= $hold_target} {
      break
    }
    set cell [get_cells $name]
    set inst [sta::sta_to_db_inst $cell]
    set flavor [flavor $inst R]
    if {$flavor eq "" || ($name ne [lindex $cells 0] && [[$inst getMaster] isSequential])} {
      continue
    }
    set old [get_lib_cells -of_objects $cell]
    replace_cell $cell $flavor
    set setup [get_property [lindex [get_pins -of_objects $cell -filter "direction == output"] 0] slack_max]
    if {$setup < 10 || [get_property $endpoint slack_min] <= $before} {
      replace_cell $cell $old
    } else {
      incr hold_swaps
    }
  }
}
puts "eco: $hold_swaps cells swapped for hold"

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
odb::read_db $copy $out/clocked.odb
set copy_block [[$copy getChip] getBlock]
foreach {name master} $swaps {
  [$copy_block findInst $name] swapMaster [$copy findMaster $master]
  puts "eco: $name to $master"
}
puts "eco: [expr {[llength $swaps] / 2}] cells swapped"
odb::write_db $copy $out/eco.odb
