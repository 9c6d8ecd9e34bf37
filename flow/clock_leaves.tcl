# the top's clock leaves: the load pin that a sink's leaf hangs from, and a balance for a
# thousand leaves at once. the procs of flow/clock_balance.tcl serve the bank unchanged

# the input of the buffer or gate that drives a sink, unless the tap drives it
proc clock_leaf {pin root} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {[$net getName] eq [$root getName]} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      return [$driver findITerm [expr {[cone_kind $driver] eq "gate" ? "CLK" : "A"}]]
    }
  }
  return ""
}

# delay buffers ahead of a load, inside the core: a pin at the core's edge can read a few
# nanometres outside it, which insert_buffer refuses (RSZ-0086)
proc core_delay_buffers {name load count} {
  global clock_delay_cell
  set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
  lassign [$load getAvgXY] found x y
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $clock_delay_cell -load_pins $pin -location [list [um $x] [um $y]] \
      -buffer_name ${name}_delay -net_name ${name}_delay_net
  }
}

# as balance in flow/clock_balance.tcl, but every root is measured before any buffer goes in:
# a measure after each insertion made the timer update the tree again, which took most of an hour
# for a thousand leaves. a step read below a third of the guess is taken as a third of it, and a
# round adds at most eight buffers to a root
proc balance_at_once {roots rounds} {
  global delay_step_guess
  foreach {name load pins target measure} $roots {
    set added($name) 0
    set total($name) 0
  }
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    foreach {name load pins target measure} $roots {
      set measured($name) [$measure $pins]
    }
    foreach {name load pins target measure} $roots {
      set arrival $measured($name)
      if {$added($name) != 0} {
        set step($name) [expr {max(($arrival - $before($name)) / $added($name), $delay_step_guess / 3.0)}]
      }
      if {[info exists step($name)]} {
        set count [expr {min(int(round(($target - $arrival) / $step($name))), 8)}]
      } else {
        set count [expr {$target - $arrival > $delay_step_guess / 2 ? 1 : 0}]
      }
      set before($name) $arrival
      set added($name) 0
      if {$count > 0} {
        core_delay_buffers $name $load $count
        set added($name) $count
      }
      incr total($name) $added($name)
    }
  }
  estimate_parasitics -placement
  set buffers 0
  set changed 0
  set residuals {}
  foreach {name load pins target measure} $roots {
    lappend residuals [expr {[$measure $pins] - $target}]
    incr buffers $total($name)
    if {$total($name) != 0} {
      incr changed
    }
  }
  puts [format "%s: %+d delay buffers on %d of %d roots, %.1f to %.1f ps from targets" \
    [regsub {[0-9]+$} [lindex $roots 0] ""] $buffers $changed [expr {[llength $roots] / 5}] \
    [tcl::mathfunc::min {*}$residuals] [tcl::mathfunc::max {*}$residuals]]
}

# a root for every leaf of a tree: each leaf's mean is brought up to the given percentile of all
# leaf means, so that the tree ends as wide as its latest leaves and the delay step
proc leaf_roots {prefix pins root percentile} {
  array set leaf_pins {}
  foreach pin $pins {
    set load [clock_leaf $pin $root]
    if {$load ne ""} {
      lappend leaf_pins($load) $pin
    }
  }
  set means [lsort -real [lmap load [array names leaf_pins] {mean_arrival $leaf_pins($load)}]]
  set target [lindex $means [expr {int(floor($percentile / 100.0 * ([llength $means] - 1)))}]]
  set roots {}
  set count 0
  foreach load [by_name [array names leaf_pins]] {
    lappend roots $prefix[incr count] $load $leaf_pins($load) $target mean_arrival
  }
  puts [format "%s: %d leaves, means %.1f to %.1f ps, target %.1f ps" $prefix [array size leaf_pins] \
    [lindex $means 0] [lindex $means end] $target]
  return $roots
}

# delay buffers taken back from leaves that a balance left late. in run 52 one leaf of bank 1's
# tap got four buffers in the second round where its sibling got three (the step that the first
# round measured was low, since every first buffer also lightened the shared net), and its three
# registers stayed 28 ps after the tap's mean, the latest sinks of the die. the buffer next to
# the load is the last one that the balance put in
proc trim_delay_buffers {roots rounds} {
  global delay_step_guess
  set block [ord::get_db_block]
  set removed 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set over {}
    foreach {name load pins target measure} $roots {
      set excess [expr {[$measure $pins] - $target}]
      if {$excess > $delay_step_guess / 2} {
        lappend over $name $load [expr {max(1, int(round($excess / $delay_step_guess)))}]
      }
    }
    if {![llength $over]} {
      break
    }
    foreach {name load count} $over {
      for {set index 0} {$index < $count} {incr index} {
        set net [$load getNet]
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || ![string match ${name}_delay* [$driver getName]] ||
            [llength [$net getITerms]] != 2} {
          break
        }
        set input [$driver findITerm A]
        set upstream [$input getNet]
        $load disconnect
        $input disconnect
        [$driver findITerm Y] disconnect
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        $load connect $upstream
        incr removed
      }
    }
    sta::levelize
  }
  estimate_parasitics -placement
  set residuals {}
  foreach {name load pins target measure} $roots {
    lappend residuals [expr {[$measure $pins] - $target}]
  }
  puts [format "%s: -%d delay buffers taken back, %.1f to %.1f ps from targets" \
    [regsub {[0-9]+$} [lindex $roots 0] ""] $removed \
    [tcl::mathfunc::min {*}$residuals] [tcl::mathfunc::max {*}$residuals]]
}

# a leaf still later than its target by more than half a step, with no delay buffer to take back,
# hangs from its driver's own input, one buffer higher, and the balance brings it back up to the
# target. in trial 53a (run 52's placement) the gate clones of bank 1's held returns, which the
# tree builder left latest in that tap's tree, stayed 22 ps after the tap's mean after the trim
proc lift_late_leaves {roots} {
  global delay_step_guess
  estimate_parasitics -placement
  set lifted {}
  foreach {name load pins target measure} $roots {
    if {[$measure $pins] - $target <= $delay_step_guess / 2} {
      continue
    }
    set net [$load getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
      continue
    }
    set upstream [[$driver findITerm A] getNet]
    if {$upstream eq "NULL"} {
      continue
    }
    $load disconnect
    $load connect $upstream
    if {[llength [$net getITerms]] == 1} {
      [$driver findITerm A] disconnect
      [$driver findITerm Y] disconnect
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
    lappend lifted $name $load $pins $target $measure
  }
  sta::levelize
  puts "clock leaves lifted one buffer higher: [expr {[llength $lifted] / 5}]"
  if {[llength $lifted] > 0} {
    balance_at_once $lifted 2
  }
}
