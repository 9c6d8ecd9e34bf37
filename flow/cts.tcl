source flow/open.tcl
read_db $out/placed.odb
read_sdc $sdc_func
source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer
set block [ord::get_db_block]

# clock trees
if {$::env(DESIGN) eq "rtm"} {
  source flow/clock_top.tcl
} else {
  # the tree builder would give the srams a macro tree of their own, clocked well before the
  # flops, so they leave the clock net here and join the ungated register tree after it
  set ram_clocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pin [$inst findITerm clk]
      lappend ram_clocks $pin
      $pin disconnect
    }
  }

  # a leaf behind a clock gate is no place for an sram
  proc gated {net} {
    while {[llength [$net getBTerms]] == 0} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
        return 1
      }
      set net [[$driver findITerm A] getNet]
    }
    return 0
  }

  # each clone loads the gate's enable net, which the electrical repair then buffers
  source flow/clock_gates.tcl
  split_clock_gates $clock_gate_max_sinks $clock_gate_max_span $clock_gate_cell
  estimate_parasitics -placement
  repair_design
  detailed_placement

  # the tree is built on the clock net alone, so every gate clone is one of its sinks and drives
  # its patch itself. with a tree below each gate and the patches cut at the srams (trial 50c), the
  # builder's level balance put up to four delay buffers on some branches, and the leaves' means
  # spread over 78 ps at the tree stage
  set tree_options {}
  if {[info exists clock_buffer_distance]} {
    lappend tree_options -distance_between_buffers $clock_buffer_distance
  }
  clock_tree_synthesis -clk_nets [[[$block findBTerm clk] getNet] getName] -root_buf $clock_root_buffer \
    -buf_list $clock_buffers -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -dont_use_dummy_load {*}$tree_options

  # the builder places each buffer at the centre of its loads, blind to the srams, and the placement
  # estimate runs its wires straight through them. in run 49 the root's wires to its two west
  # branches went round the first data sram, 20 ps later than estimated, which set most of the
  # tree's routed spread. a buffer whose wires cross an sram moves, top level first, to the
  # nearest spot from which every wire, and the one that feeds it, runs clear of the srams
  source flow/clock_clear.tcl
  clear_clock_buffers [[$block findBTerm clk] getNet] -0.5 40.0 2.0

  # single sinks hung a level above their tree's leaves go onto a leaf
  source flow/bank_facing.tcl
  source flow/clock_balance.tcl
  source flow/clock_arrivals.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set clock_net [[$block findBTerm clk] getNet]
  set sinks(bank) {}
  foreach pin [all_registers -clock_pins] {
    if {[[sta::sta_to_db_pin $pin] getNet] ne "NULL"} {
      lappend sinks(bank) $pin
    }
  }
  puts "[leaf_sinks $sinks(bank) $clock_net] clock sinks moved onto leaf nets"

  # each sram gets a buffer of its own beside its clock pin, fed from the ungated tree net
  # whose arrival, with that buffer and the wire to it, lands nearest a delay step ahead of the
  # flops' mean, so that the balance below can add the rest
  estimate_parasitics -placement
  set flops [arrival_summary $sinks(bank)]
  set target [expr {[lindex $flops 2] - $delay_step_guess}]
  set sources {}
  foreach cell [get_cells clkbuf_*] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set net [[sta::sta_to_db_pin $output] getNet]
    if {[gated $net]} {
      continue
    }
    set arrival [clock_arrival $output]
    lassign [[sta::sta_to_db_pin $output] getAvgXY] found x y
    lappend sources [list $net $x $y $arrival]
  }
  set micron [$block getDbUnitsPerMicron]
  set ram_buffer_master [[ord::get_db] findMaster $ram_clock_buffer]
  set index 0
  foreach pin $ram_clocks {
    set buffer [odb::dbInst_create $block $ram_buffer_master clkbuf_ram_$index]
    lassign [$pin getAvgXY] found x y
    $buffer setLocation [expr {$x - 2 * $micron}] $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_ram_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set offset($index) $ram_clock_offset
    incr index
  }

  # the estimate is corrected from the measured arrival, three rounds at most
  for {set round 0} {$round < 3} {incr round} {
    sta::worst_slack_cmd max
    set index 0
    set settled 1
    foreach pin $ram_clocks {
      set input [[$block findInst clkbuf_ram_$index] findITerm A]
      if {$round > 0} {
        set error [expr {[clock_arrival [get_pins [[$pin getInst] getName]/clk]] - $target}]
        if {abs($error) < 10.0} {
          incr index
          continue
        }
        set offset($index) [expr {$offset($index) + $error}]
      }
      set settled 0
      lassign [$pin getAvgXY] found x y
      set best ""
      foreach source $sources {
        lassign $source net source_x source_y arrival
        set distance [expr {(abs($source_x - $x) + abs($source_y - $y)) / double($micron)}]
        set cost [expr {abs($arrival + $offset($index) + $ram_clock_wire * $distance - $target)}]
        if {$best eq "" || $cost < $best_cost} {
          set best $net
          set best_cost $cost
        }
      }
      $input disconnect
      $input connect $best
      puts [format "round %d: %s clock from %s, offset %.1f ps" $round [[$pin getInst] getName] [$best getName] $offset($index)]
      incr index
    }
    if {$settled} {
      break
    }
    estimate_parasitics -placement
  }

  # delay ahead of every leaf driver, clock gate clone and sram buffer brings each leaf's mean to
  # the latest leaves' mean. a root at the tree's top (run 45) delayed every gate behind it too,
  # and the balance chased its own target
  source flow/clock_leaves.tcl
  set roots [leaf_roots clk_leaf $sinks(bank) $clock_net $clock_leaf_percentile]
  set target [lindex $roots 3]
  set index 0
  foreach pin $ram_clocks {
    lappend roots clk_ram$index [[$block findInst clkbuf_ram_$index] findITerm A] \
      [list [get_pins [[$pin getInst] getName]/clk]] $target mean_arrival
    incr index
  }
  balance_at_once $roots 3
  unset_propagated_clock [all_clocks]
}
detailed_placement

# constraints again, now against the built tree
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
# sign-off holds clock pins to 60 ps at TT, so the tree is repaired to that at SS
set_max_transition $clock_slew -clock_path [all_clocks]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# setup in functional mode, at the top with the bank ports held to their budgets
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
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports, with the constraints read again so that the scan_in exceptions removed for hold
# repair apply
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set reports $out/cts
file mkdir $reports
report_worst_slack -max > $reports/wns.rpt
report_tns >> $reports/wns.rpt
report_worst_slack -min >> $reports/wns.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/hold.rpt
report_clock_skew > $reports/skew.rpt
report_clock_latency > $reports/latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt
tee -quiet -file $reports/cells.rpt {report_cell_usage -verbose}

write_db $out/cts.odb
write_verilog $out/cts.v

# clock arrivals at the port registers and at every sink, which the top's tree is balanced to
source flow/clock_arrivals.tcl
set_case_analysis 0 [get_ports scan_en]
if {$::env(DESIGN) eq "rtm_bank"} {
  set data_inputs [get_ports {req_* fill_*}]
  set port_flops [concat [get_fanin -to [all_outputs] -startpoints_only -only_cells] \
    [get_fanout -from $data_inputs -endpoints_only -only_cells]]
  set port_pins [get_pins -of_objects $port_flops -filter "is_register_clock"]
  lassign [arrival_summary $port_pins] count low mean high
  lassign [arrival_summary [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]] ram_count ram_low ram_mean ram_high
  lassign [arrival_summary [all_registers -clock_pins]] all_count all_low all_mean all_high
  file mkdir $out/views
  set summary [open $out/views/clock.txt w]
  puts $summary [format "insertion_ps %.1f" $mean]
  puts $summary [format "min_ps %.1f" [expr {min($low, $all_low)}]]
  puts $summary [format "max_ps %.1f" [expr {max($high, $all_high)}]]
  puts $summary [format "port_registers %d %.1f %.1f %.1f" $count $low $mean $high]
  puts $summary [format "srams %d %.1f %.1f %.1f" $ram_count $ram_low $ram_mean $ram_high]
  puts $summary [format "all_sinks %d %.1f %.1f %.1f" $all_count $all_low $all_mean $all_high]
  close $summary
  file copy -force $out/views/clock.txt $reports/clock.txt
}
