# The neighbours' clock, to which every port budget on clk refers. sourced by the block's SDC
# of each mode, after /opt/signoff/sdc.tcl.
#
# The texture unit and the L1 share the block's clock tap, and their registers are clocked at
# 595 ps at SS, the insertion limit, which is a late arrival with the derate (requirements,
# targets). Each input budget is the time from that clock to the data at the pin, and each
# output budget the time from the pin to that clock's next edge. At TT and FF their trees are
# taken to scale as the block's own: in flat timing of run 58 the block's latest sink arrives at
# 573.5 ps at SS, 433.6 ps at TT and 355.7 ps at FF, 0.756 and 0.620 of SS, which gives 450 ps
# at TT and 369 ps at FF, rounded up to 370 ps. Their early arrival is taken at the same share
# of the late one as at the block's reference register.
set rtm_neighbour_late {SS 595.0 TT 450.0 FF 370.0}

# a neighbour's register holds its input for up to 6.4 ps after its clock, the largest library
# hold time of the kit's flops at FF (specification, Budgets, Banks)
set rtm_neighbour_hold 6.4

# before the tree the clock is ideal, and the plan's window (510 to 550 ps nominal at the tree
# stage, 535.5 to 577.5 ps late) stands for the block's registers: its early end, 59.5 ps before
# the neighbours at SS, is added to every input budget, and outputs keep their budgets
set rtm_neighbour_ideal_offset 59.5

# the corners of this session: sign-off loads one (SIGNOFF_CORNER), the flow one (CORNER, else
# SS) or the slow and the fast together (REPAIR_CORNERS)
proc rtm_session_corners {} {
  foreach name {REPAIR_CORNERS SIGNOFF_CORNER CORNER} {
    if {[info exists ::env($name)]} {
      return $::env($name)
    }
  }
  return SS
}

# {corner {early late}} in ps: the clock arrival at the reference pin at each corner of the
# session, as the timer adds it to a referenced delay (the late arrival to an input's maximum
# delay, the early one to an output's minimum delay)
proc rtm_reference_arrivals {reference} {
  set corners [rtm_session_corners]
  set vertex [lindex [$reference vertices] 0]
  set found {}
  foreach side {min max} {
    dict for {key seconds} [::clock_arrival::edges $vertex rise $side] {
      lassign $key clock corner edge
      if {$clock ne "clk"} continue
      if {$corner ni $corners} {
        if {[llength $corners] != 1} {
          error "rtm_reference_arrivals: corner $corner is none of the session's ($corners)"
        }
        set corner [lindex $corners 0]
      }
      dict set found $corner $side [sta::time_sta_ui $seconds]
    }
  }
  foreach corner $corners {
    if {![dict exists $found $corner min] || ![dict exists $found $corner max]} {
      error "rtm_reference_arrivals: no clk arrival at [sta::get_full_name $reference] at $corner"
    }
    if {![dict exists $::rtm_neighbour_late $corner]} {
      error "rtm_reference_arrivals: no neighbours' arrival for corner $corner"
    }
  }
  return $found
}

# {input_max output_max output_min}: the offsets in ps that the neighbours' clock adds to the
# budgets of inputs and outputs that refer to the reference pin in the words given (the result
# of at_mean_arrival clk). an input's data arrives at the neighbours' late arrival plus its
# budget; an output must reach the neighbour a budget before its early arrival one period on, and
# hold until its late arrival; an offset that would loosen a budget is 0. with several corners loaded each offset is the one that binds:
# the largest for the maximum delays, and for the minimum delay the smallest, since the fast
# corner's shorter delays need the most hold delay; sign-off and flat timing load one corner and
# get its own offsets
proc rtm_neighbour_offsets {words} {
  set reference [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]
  if {[lsearch -exact $words -reference_pin] < 0} {
    return [list $::rtm_neighbour_ideal_offset 0.0 0.0]
  }
  set input_max {}
  set output_max {}
  set output_min {}
  dict for {corner arrival} [rtm_reference_arrivals $reference] {
    set late [dict get $::rtm_neighbour_late $corner]
    set early [expr {$late * [dict get $arrival min] / [dict get $arrival max]}]
    lappend input_max [expr {max(0.0, $late - [dict get $arrival max])}]
    lappend output_max [expr {max(0.0, [dict get $arrival max] - $early)}]
    lappend output_min [expr {max(0.0, $late - [dict get $arrival min])}]
  }
  return [list [tcl::mathfunc::max {*}$input_max] [tcl::mathfunc::max {*}$output_max] \
    [tcl::mathfunc::min {*}$output_min]]
}

# input and output delays of the ports given (a list of ports), for a budget in ps at the
# neighbours' clock
proc rtm_port_budget {words offsets ports budget} {
  lassign $offsets input_max output_max output_min
  set inputs {}
  set outputs {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$words -max [expr {$budget + $input_max}] $inputs
    set_input_delay {*}$words -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$words -max [expr {$budget + $output_max}] $outputs
    set_output_delay {*}$words -min [expr {-($output_min + $::rtm_neighbour_hold)}] $outputs
  }
}
