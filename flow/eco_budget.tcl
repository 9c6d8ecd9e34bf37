# settings and procedures of the top's routing ECO (flow/eco_route.tcl, flow/eco_drt.tcl), sourced
# once the session's corners (corners) are loaded with extracted parasitics.
# the bank budget is judged as flat timing judges it (scripts/flat_timing.tcl), from the hold
# requirement at the bank output pin: the spine may need the output held at most the negated
# minimum output delay (sdc/rtm_bank_boundary.tcl) after the copy's mean early clock arrival at
# its flops, the hold uncertainty aside. that mean is the arrival at the copy's clock pin here plus
# the routed bank's own mean early insertion at the corner (flow/bank_insertion.tcl, written to
# BANK_INSERTION)
# the spare that each output keeps by this estimate. run 61 kept 3 ps, and flat timing then found
# the estimate up to 3.8 ps optimistic at SS (nine return bits of u_bank3 0.1 to 0.5 ps over),
# 2.7 ps at TT and 0.7 ps at FF on the return outputs
set budget_margin 6.0
set hold_uncertainty 8.0
set delay_cell BUFx2_ASAP7_75t_R
set delay_cells_max 6
# a delayed output keeps at least this much setup slack
set delay_setup_floor 30.0
set cap_buffer BUFx4_ASAP7_75t_SL

source sdc/rtm_bank_boundary.tcl
set insertion {}
foreach corner $corners {
  set file [open [file join $::env(BANK_INSERTION) insertion_$corner.txt]]
  set text [read $file]
  close $file
  if {![regexp {early_mean_ps ([-0-9.]+)} $text -> mean]} {
    error "eco_route: no early_mean_ps in insertion_$corner.txt"
  }
  lassign [rtm_bank_minimum_delays $corner] input_min output_min
  # the latest hold requirement, less the copy's clock pin arrival, that the budget allows
  dict set insertion $corner [expr {$mean - $output_min + $hold_uncertainty}]
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# {corner ps}: the early arrival of the rising edge at the bank copy's clock pin
proc clock_pin_arrivals {bank} {
  sta::find_requireds
  set found {}
  dict for {key seconds} [::clock_arrival::edges [lindex [[get_pins $bank/clk] vertices] 0] rise min] {
    lassign $key clock corner edge
    if {$clock eq "clk"} {
      dict set found $corner [ps $seconds]
    }
  }
  return $found
}

# {corner ps}: the latest hold requirement at a pin, rise and fall, by corner
proc hold_requirements {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) } [$path tag] -> corner clock] || $clock ne "clk"} continue
      set required [ps [$path required]]
      if {abs($required) > 1e6} continue
      if {![dict exists $found $corner] || $required > [dict get $found $corner]} {
        dict set found $corner $required
      }
    }
    $paths finish
  }
  return $found
}

# the smallest budget spare of an output over the corners, with its corner, or {} untimed
proc budget_spare {bank pin arrivals} {
  global insertion corners
  sta::find_requireds
  set requirements [hold_requirements $pin]
  set spare ""
  set worst ""
  foreach corner $corners {
    if {![dict exists $requirements $corner]} continue
    set value [expr {[dict get $arrivals $corner] + [dict get $insertion $corner] - [dict get $requirements $corner]}]
    if {$spare eq "" || $value < $spare} {
      set spare $value
      set worst $corner
    }
  }
  return [list $spare $worst]
}

proc inst_location {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# the worst pin against its capacitance limit {pin limit cap slack}, or {}: report_check_types
# lists no capacitance violators in a session of several corners (-violators prints nothing), but
# its worst pin it does
proc worst_capacitance {report} {
  report_check_types -max_capacitance > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> pin limit cap slack]} {
      return [list $pin $limit $cap $slack]
    }
  }
  if {[string trim $text] ne ""} {
    error "eco_route: unread capacitance report $report"
  }
  return {}
}
# the bank copies
set banks {}
foreach cell [get_cells * -filter "ref_name == rtm_bank"] {
  lappend banks [get_full_name $cell]
}
set banks [lsort $banks]

# every bank output's budget spare into a table; returns the least {spare pin corner}
proc budget_table {path} {
  global banks
  set file [open $path w]
  puts $file "bank_pin\tcorner\tspare_ps"
  set worst ""
  foreach bank $banks {
    set arrivals [clock_pin_arrivals $bank]
    foreach pin [get_pins $bank/* -filter "direction == output"] {
      set name [get_full_name $pin]
      if {[string match $bank/scan_* $name]} continue
      lassign [budget_spare $bank $pin $arrivals] spare corner
      if {$spare eq ""} continue
      puts $file [format "%s\t%s\t%.1f" $name $corner $spare]
      if {$worst eq "" || $spare < [lindex $worst 0]} {
        set worst [list $spare $name $corner]
      }
    }
  }
  close $file
  return $worst
}
