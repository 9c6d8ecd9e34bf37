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

# a neighbour's register holds its input after its clock for the kit's flop hold time, the
# largest of SDFHx1 and DFFHQNx1 at a clock slew of 60 ps, the sign-off limit
set rtm_neighbour_hold {SS 13.3 TT 9.6 FF 9.4}

# before the tree the clock is ideal, and the middle of the plan's window (530 ps nominal at the
# tree stage) stands for the block's registers: clocked early at 503.5 ps they capture 91.5 ps
# before the neighbours launch at SS, and clocked late at 556.5 ps they launch 18.2 ps after the
# neighbours' early clock (538.3 ps). {input_max output_max output_min}
set rtm_neighbour_ideal_offsets {91.5 18.5 0.0}

source sdc/rtm_corners.tcl

# {corner {min max}} in ps: the early and late clock arrival at the reference pin at each corner
# of the session, as the timer adds them to a referenced delay (the late arrival to an input's
# maximum delay, the early one to an output's minimum delay)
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
# budgets of ports that refer to the reference pin in the words given (the result of
# at_mean_arrival clk). an input's data arrives its budget after the neighbours' late arrival; an
# output must reach the neighbour its budget before the neighbours' early arrival one period on,
# and hold until their late arrival and their hold time. an offset that would loosen a budget is
# 0. with the slow and the fast corner loaded together, the maximum delays take the larger offset
# and the minimum delay the fast corner's (rtm_hold_corner); sign-off and flat timing load one
# corner and get its own offsets
proc rtm_neighbour_offsets {words} {
  if {[lsearch -exact $words -reference_pin] < 0} {
    return $::rtm_neighbour_ideal_offsets
  }
  set reference [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]
  set input_max {}
  set output_max {}
  set arrivals [rtm_reference_arrivals $reference]
  dict for {corner arrival} $arrivals {
    set late [dict get $::rtm_neighbour_late $corner]
    set early [expr {$late * [dict get $arrival min] / [dict get $arrival max]}]
    lappend input_max [expr {max(0.0, $late - [dict get $arrival max])}]
    lappend output_max [expr {max(0.0, [dict get $arrival max] - $early)}]
  }
  set corner [rtm_hold_corner]
  set output_min [expr {max(0.0, [dict get $::rtm_neighbour_late $corner] \
    - [dict get $arrivals $corner min]) + [dict get $::rtm_neighbour_hold $corner]}]
  return [list [tcl::mathfunc::max {*}$input_max] [tcl::mathfunc::max {*}$output_max] $output_min]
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
    set_output_delay {*}$words -min [expr {-$output_min}] $outputs
  }
}
