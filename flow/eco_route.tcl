# the top's routing ECO, first part: new cells and the routing guides of their nets, on the
# database after the threshold-voltage swaps of flow/eco.tcl (ECO_INPUT). two repairs need new
# cells and wires, so they are made here on the extracted wires, and only the nets that they touch
# are routed again (flow/eco_drt.tcl):
# - each bank output whose spine side needs it held longer after the copy's clock than the bank's
#   minimum output delay promises (the partition budget that flat timing judges) gets delay
#   buffers ahead of its loads in the spine, until it keeps budget_margin ps at SS, TT and FF.
#   run 60 missed it at 30, 9 and 47 return bits (up to 21 ps at FF), because the top's return
#   registers are clocked later than the derivation's 15 ps balance.
# - each pin over its capacitance limit on the extracted wires gets a buffer beside it that takes
#   over its whole net (run 60: one AOI21x1, the kit's largest, 0.4% over on a long wire)
source flow/open.tcl
read_db $out/$::env(ECO_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set corners $::env(REPAIR_CORNERS)

set reports $out/eco_route
file mkdir $reports
# the parasitics that flow/eco.tcl extracted from the same wires (its swaps keep every wire). an
# extraction here would rewrite every wire of the database in its own order and drop the
# router's patches, and the detailed router then met 1.3 million violations on the untouched
# wires (second trial)
foreach each $corners {
  read_spef -corner $each $out/eco_start.spef
}
# the top's port delays take the neighbours' offset from the extracted clock arrivals
read_sdc $sdc_func
set_propagated_clock [all_clocks]

source flow/eco_budget.tcl

# no global route is run: an incremental one writes every net's guides again from the routed
# database's guides, and 10,403 untouched nets' guides then missed their pins (first trial). the
# edited nets get guides of their own below
set old_insts {}
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] 1
}
set touched_nets {}

# 1. bank outputs held too briefly for their budget
set budget_log [open $reports/budget_delays.tsv w]
puts $budget_log "bank_pin\tcorner\tspare_before_ps\tspare_after_ps\tdelay_cells\tsetup_slack_ps"
set delayed 0
set delay_count 0
set worst_before ""
set worst_after ""
foreach bank $banks {
  set arrivals [clock_pin_arrivals $bank]
  foreach corner $corners {
    if {![dict exists $arrivals $corner]} {
      error "eco_route: no clk arrival at $bank/clk at $corner"
    }
  }
  foreach pin [get_pins $bank/* -filter "direction == output"] {
    set name [get_full_name $pin]
    if {[string match $bank/scan_* $name]} continue
    lassign [budget_spare $bank $pin $arrivals] spare corner
    if {$spare eq ""} continue
    if {$worst_before eq "" || $spare < [lindex $worst_before 0]} {
      set worst_before [list $spare $name $corner]
    }
    set before $spare
    set cells 0
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {$spare < $budget_margin && [llength [get_ports -quiet -of_objects $net]]} {
      error "eco_route: $name drives a port, which a delay buffer cannot take over"
    }
    while {$spare < $budget_margin && $cells < $delay_cells_max} {
      set load_names [lmap load $loads {get_full_name $load}]
      insert_buffer -buffer_cell $delay_cell -load_pins $loads -location [inst_location [lindex $loads 0]] \
        -buffer_name eco_budget -net_name eco_budget_net
      set loads [lmap load $load_names {get_pins $load}]
      incr cells
      lassign [budget_spare $bank $pin $arrivals] spare corner
    }
    set setup [get_property $pin slack_max]
    if {$cells} {
      incr delayed
      incr delay_count $cells
      puts $budget_log [format "%s\t%s\t%.1f\t%.1f\t%d\t%.1f" $name $corner $before $spare $cells $setup]
      if {$setup < $delay_setup_floor} {
        error "eco_route: $name keeps [format %.1f $setup] ps of setup with $cells delay cells"
      }
    }
    if {$worst_after eq "" || $spare < [lindex $worst_after 0]} {
      set worst_after [list $spare $name $corner]
    }
  }
}
close $budget_log
puts [format "eco_route: %d bank outputs delayed by %d cells; least budget spare %.1f ps before (%s at %s), %.1f ps after (%s at %s)" \
  $delayed $delay_count {*}$worst_before {*}$worst_after]

# 2. pins over their capacitance limit, the worst first
set cap_buffers 0
while {1} {
  set worst [worst_capacitance $reports/capacitance_before.rpt]
  if {![llength $worst] || [lindex $worst 3] >= 0} {
    break
  }
  lassign $worst name limit cap slack
  if {[info exists buffered($name)]} {
    puts "eco_route: $name reads over its limit again once buffered; left to the report after routing"
    break
  }
  set buffered($name) 1
  if {$cap_buffers >= 20} {
    error "eco_route: still over the capacitance limit after 20 buffers ($name)"
  }
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  incr cap_buffers
  insert_buffer -buffer_cell $cap_buffer -net $net -location [inst_location $pin] \
    -buffer_name eco_cap -net_name eco_cap_net
  puts "eco_route: $name ($cap of $limit fF) buffered by $cap_buffer"
}
puts "eco_route: $cap_buffers capacitance misses buffered"

# only the new cells move in legalisation
set new_insts {}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $old_insts [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend new_insts $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco_route: [llength $new_insts] new cells placed"

# the wires of every net with a new or moved pin are routed again
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] $net
    }
  }
}
global_connect
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# guides of each edited net: its pins' global-routing cells on their own layers, and the box of all
# its pins, one cell wider on each side, on every signal layer, within which the detailed router
# finds its path. a guide names its own layer as its via layer, as the global router's do
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set origin_x [lindex $grid_x 0]
set origin_y [lindex $grid_y 0]
set die [$block getDieArea]
proc cell_box {x0 y0 x1 y1 margin} {
  global step_x step_y origin_x origin_y die
  set x0 [expr {max([$die xMin], $origin_x + (int(floor(double($x0 - $origin_x) / $step_x)) - $margin) * $step_x)}]
  set y0 [expr {max([$die yMin], $origin_y + (int(floor(double($y0 - $origin_y) / $step_y)) - $margin) * $step_y)}]
  set x1 [expr {min([$die xMax], $origin_x + (int(ceil(double($x1 - $origin_x) / $step_x)) + $margin) * $step_x)}]
  set y1 [expr {min([$die yMax], $origin_y + (int(ceil(double($y1 - $origin_y) / $step_y)) + $margin) * $step_y)}]
  return [list $x0 $y0 $x1 $y1]
}
proc add_guide {net layer box} {
  lassign $box x0 y0 x1 y1
  odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
}
set signal_layers {}
set inside 0
foreach layer [$tech getLayers] {
  if {[$layer getName] eq $min_layer} {
    set inside 1
  }
  if {$inside && [$layer getType] eq "ROUTING"} {
    lappend signal_layers $layer
  }
  if {[$layer getName] eq $max_layer} {
    break
  }
}
set guide_count 0
dict for {name net} $touched_nets {
  $net clearGuides
  set span ""
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set pin_box [cell_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          dict set layers [$layer getName] $layer
        }
      }
    }
    dict for {layer_name layer} $layers {
      add_guide $net $layer $pin_box
      incr guide_count
    }
    if {$span eq ""} {
      set span [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $span x0 y0 x1 y1
      set span [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  if {$span eq ""} {
    error "eco_route: edited net $name has no pins"
  }
  set box [cell_box {*}$span 1]
  foreach layer $signal_layers {
    add_guide $net $layer $box
    incr guide_count
  }
}
puts "eco_route: [dict size $touched_nets] nets routed again, $guide_count guides"
set file [open $reports/touched_nets.txt w]
puts $file [join [lsort [dict keys $touched_nets]] "\n"]
close $file
write_db $out/eco_placed.odb
