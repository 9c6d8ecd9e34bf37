# clock delay cells
set clock_delay_cell BUFx2_ASAP7_75t_L
set delay_step_guess 18.0

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc arrival_stats {pins} {
  set values [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

proc mean_arrival {pins} {
  return [lindex [arrival_stats $pins] 1]
}

proc early_arrival {pins} {
  return [lindex [arrival_stats $pins] 0]
}

proc middle_arrival {pins} {
  lassign [arrival_stats $pins] low mean high
  return [expr {($low + $high) / 2.0}]
}

# the load pin on the tap net, or the clock gate, that a sink hangs from
proc clock_branch {pin root} {
  set load [sta::sta_to_db_pin $pin]
  set net [$load getNet]
  while {$net ne "NULL" && [$net getName] ne [$root getName]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set load [$driver findITerm [expr {[cone_kind $driver] eq "gate" ? "CLK" : "A"}]]
    if {[cone_kind $driver] eq "gate"} {
      return $load
    }
    set net [$load getNet]
  }
  if {$net eq "NULL" || [$net getName] ne [$root getName]} {
    error "[get_full_name $pin] is not below [$root getName]"
  }
  return $load
}

proc delay_buffers {name load count} {
  global clock_delay_cell
  set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
  lassign [$load getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $clock_delay_cell -load_pins $pin -location [list [um $x] [um $y]] \
      -buffer_name ${name}_delay -net_name ${name}_delay_net
  }
}

# delay buffers ahead of each root until its sinks' arrival meets its target; the step
# of one buffer is measured on the root itself, from a first buffer when it is not known yet
proc balance {roots rounds} {
  global delay_step_guess delay_step
  foreach {name load pins target measure} $roots {
    set added($name) 0
    set total($name) 0
  }
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    foreach {name load pins target measure} $roots {
      set arrival [$measure $pins]
      if {$added($name) != 0} {
        set delay_step($name) [expr {max(($arrival - $before($name)) / $added($name), 1.0)}]
      }
      if {[info exists delay_step($name)]} {
        set count [expr {int(round(($target - $arrival) / $delay_step($name)))}]
      } else {
        set count [expr {$target - $arrival > $delay_step_guess / 2 ? 1 : 0}]
      }
      set before($name) $arrival
      set added($name) 0
      if {$count > 0} {
        delay_buffers $name $load $count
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
    set residual [expr {[$measure $pins] - $target}]
    lappend residuals $residual
    incr buffers $total($name)
    if {$total($name) != 0} {
      incr changed
    }
    if {[llength $roots] <= 40} {
      puts [format "%s: %+d delay buffers, %.1f ps from target %.1f" $name $total($name) $residual $target]
    }
  }
  puts [format "%s: %+d delay buffers on %d of %d roots, %.1f to %.1f ps from targets" \
    [regsub {[0-9]+$} [lindex $roots 0] ""] $buffers $changed [expr {[llength $roots] / 5}] \
    [tcl::mathfunc::min {*}$residuals] [tcl::mathfunc::max {*}$residuals]]
}

# load pins in the order of their names. a handle's text holds its address, which moves from
# run to run, so an order taken from the handles gave two runs of one database different trees
proc by_name {iterms} {
  set named [lmap iterm $iterms {list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm}]
  return [lmap pair [lsort -index 0 $named] {lindex $pair 1}]
}

# roots that bring the middle, or the given measure, of every group of a tap's sinks, keyed by the
# given proc, to that of its latest group, which leaves the tree spread by its widest group
proc spread_roots {prefix tap_nets key {measure middle_arrival}} {
  global sinks
  set roots {}
  set count 0
  foreach {tree root} $tap_nets {
    array unset grouped
    foreach pin $sinks($tree) {
      set load [$key $pin $root]
      if {$load ne ""} {
        lappend grouped($load) $pin
      }
    }
    set slowest 0.0
    foreach load [by_name [array names grouped]] {
      set slowest [expr {max($slowest, [$measure $grouped($load)])}]
    }
    foreach load [by_name [array names grouped]] {
      lappend roots $prefix[incr count] $load $grouped($load) $slowest $measure
    }
  }
  return $roots
}

# a net that drives sinks only, dummy loads aside
proc leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [cone_kind [$iterm getInst]] ni {logic gate}} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        return 0
      }
    }
  }
  return 1
}

# sinks that hang beside the buffers of their own tree, a level above its leaves, go to the
# nearest leaf net of the same branch, which brings them within that branch's spread
proc leaf_sinks {pins root} {
  foreach pin $pins {
    lappend grouped([clock_branch $pin $root]) [sta::sta_to_db_pin $pin]
  }
  set moved 0
  foreach load [by_name [array names grouped]] {
    set leaves {}
    set early {}
    foreach iterm $grouped($load) {
      set net [$iterm getNet]
      if {![leaf_net $net]} {
        lappend early $iterm
      } elseif {$net ni $leaves} {
        lappend leaves $net
      }
    }
    foreach iterm $early {
      lassign [$iterm getAvgXY] found x y
      set nearest ""
      foreach net $leaves {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            lassign [$driver getAvgXY] found driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$nearest eq "" || $distance < $best} {
              set nearest $net
              set best $distance
            }
          }
        }
      }
      if {$nearest ne ""} {
        puts [format "%s/%s from %s to %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
          [[$iterm getNet] getName] [$nearest getName]]
        $iterm disconnect
        $iterm connect $nearest
        incr moved
      }
    }
  }
  return $moved
}
