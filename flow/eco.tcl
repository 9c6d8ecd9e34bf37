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

# every net's pins and places, and every cell's master, before the changes
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
  }
  return [lsort $pins]
}

proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set shapes [$net getName] [net_pins $net]
    }
  }
  return $shapes
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [net_shapes]
global_route -start_incremental

# the scan inputs were left without port buffers by the stitch, which came after buffer_ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![string match scan_in* [$bterm getName]] || [llength [$net getITerms]] != 1} {
    continue
  }
  set load [lindex [$net getITerms] 0]
  if {[regexp {^(input|scan_in)} [[$load getInst] getName]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set name "scan_input_[string map {[ _ ] {}} [$bterm getName]]"
  set master [[ord::get_db] findMaster $port_buffer]
  set core [$block getCoreArea]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block ${name}_net]
  $load disconnect
  $load connect $buffered
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
}
global_connect

# slew, then setup, then hold in both modes
repair_design -slew_margin 10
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

# wires of every net whose pins changed or moved are routed again
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ![dict exists $before $name]} {
    continue
  }
  if {[dict get $before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco: $changed nets to route again"
global_route -end_incremental
set_thread_count $route_threads
detailed_route -output_drc $reports/drc.rpt -save_guide_updates -verbose 1 -droute_end_iter $route_iterations

write_db $out/eco.odb
