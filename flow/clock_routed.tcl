source flow/open.tcl
read_db $out/routed.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $rc_script
source flow/clock_arrivals.tcl
set reports $out/clock_routed
file mkdir $reports
file delete $reports/spread.rpt

# extracted parasitics at the slow and the fast corner
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/clock_routed.spef
foreach each $::env(REPAIR_CORNERS) {
  read_spef -corner $each $out/clock_routed.spef
}

# hold with scan_en free, so that the shift paths count too
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_in*]

proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# every sink's leaf is the cell that drives its net, with the delay cells of a single load ahead of
# it as its chain. a tree buffer whose every load is a chain is the parent of those leaves
set clock_delay_cell BUFx2_ASAP7_75t_L
set sinks {}
set leaf_of {}
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set leaf [net_driver $net]
  if {$leaf eq ""} {
    continue
  }
  lappend sinks $pin
  lappend leaf_pins([$leaf getName]) $pin
  dict set leaf_of [[sta::sta_to_db_pin $pin] getInst] [$leaf getName]
}
foreach name [array names leaf_pins] {
  set inst [$block findInst $name]
  set chain($name) [list $inst]
  while 1 {
    set net [[clock_input $inst] getNet]
    set driver [net_driver $net]
    if {$driver eq "" || [llength [$net getITerms]] != 2 || [[$driver getMaster] getName] ne $clock_delay_cell} {
      break
    }
    set inst $driver
    lappend chain($name) $inst
  }
  lappend below([[[clock_input $inst] getNet] getName]) $name
}
foreach net [array names below] {
  set driver [net_driver [$block findNet $net]]
  if {$driver eq "" || [llength [[$block findNet $net] getITerms]] != [llength $below($net)] + 1} {
    unset below($net)
    continue
  }
  foreach name $below($net) {
    set parent($name) $driver
  }
}

proc leaf_mean {name} {
  global leaf_pins
  set sum 0.0
  foreach pin $leaf_pins($name) {
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  return [expr {$sum / [llength $leaf_pins($name)]}]
}

proc spread_report {title} {
  global sinks reports
  lassign [arrival_summary $sinks] count low mean high
  set line [format "%s: %d sinks %.1f to %.1f ps (mean %.1f), spread %.1f ps" $title $count $low $high $mean [expr {$high - $low}]]
  puts "clock_routed: $line"
  set file [open $reports/spread.rpt a]
  puts $file $line
  close $file
}

# setup and hold misses by endpoint, with the launching and the capturing leaf
proc timing_misses {} {
  global leaf_of
  set misses {}
  foreach kind {min max} {
    foreach path_end [find_timing_paths -path_delay $kind -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
      set leaves {}
      foreach side {startpoint endpoint} {
        set pin [sta::sta_to_db_pin [get_property $path_end $side]]
        if {$pin ne "NULL" && [dict exists $leaf_of [$pin getInst]]} {
          lappend leaves [dict get $leaf_of [$pin getInst]]
        } else {
          lappend leaves ""
        }
      }
      dict set misses "$kind [get_full_name [get_property $path_end endpoint]]" [list [get_property $path_end slack] {*}$leaves]
    }
  }
  return $misses
}
set misses_before [timing_misses]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# the leaves are balanced on nominal arrivals
set_timing_derate -early 1.0
set_timing_derate -late 1.0
spread_report "routed"

# a super-low vt cell is about 5 ps faster at the slow corner than the low vt one, and a regular vt
# cell about 8 ps slower, with the same footprint and pins, so no wire changes. the window ends at
# the latest leaf's floor, where every cell of its chain is super-low vt, and its 16 ps of leaf
# means left run 53's sinks within 23 ps, under the bank tree's 30 ps
set clock_fast_step 5.0
set clock_window 16.0
sta::worst_slack_cmd max
set high 0.0
foreach name [array names leaf_pins] {
  set mean($name) [leaf_mean $name]
  set high [expr {max($high, $mean($name) - $clock_fast_step * [llength $chain($name)])}]
}
set low [expr {$high - $clock_window}]
puts [format "clock_routed: window %.1f to %.1f ps" $low $high]

proc set_flavor {inst vt} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base old] || $old eq $vt} {
    return 0
  }
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */${base}_ASAP7_75t_$vt] 0]
  return 1
}

proc flavor {inst} {
  regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt
  return $vt
}

# a cell changes only where every leaf below it stays inside the window from the other side
proc try_flavor {inst vt names} {
  global high low
  if {![set_flavor $inst $vt]} {
    return 0
  }
  sta::worst_slack_cmd max
  foreach name $names {
    set after [leaf_mean $name]
    if {($vt eq "R" && $after > $high) || ($vt eq "SL" && $after < $low)} {
      set_flavor $inst L
      return 0
    }
  }
  return 1
}

# late leaves first. a tree buffer above a late or an early leaf changes where its other leaves
# stay inside the window, then each leaf's chain from the leaf upwards
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  foreach net [lsort [array names below]] {
    sta::worst_slack_cmd max
    set means [lmap name $below($net) {leaf_mean $name}]
    if {[tcl::mathfunc::max {*}$means] > $high} {
      incr changed [try_flavor $parent([lindex $below($net) 0]) SL $below($net)]
    } elseif {[tcl::mathfunc::min {*}$means] < $low} {
      incr changed [try_flavor $parent([lindex $below($net) 0]) R $below($net)]
    }
  }
  foreach name [lsort [array names leaf_pins]] {
    sta::worst_slack_cmd max
    set now [leaf_mean $name]
    foreach inst $chain($name) {
      if {$now > $high} {
        set vt SL
      } elseif {$now < $low} {
        set vt R
      } else {
        break
      }
      if {[try_flavor $inst $vt [list $name]]} {
        incr changed
        set now [leaf_mean $name]
      }
    }
  }
  puts "clock_routed: round $round, $changed cells changed"
  if {$changed == 0} {
    break
  }
}
spread_report "balanced"

# a new setup or hold miss, or a worse one, takes back the cells that moved its launching or its
# capturing leaf the wrong way. misses that were there before are left to the eco stage
set_timing_derate -early 0.95
set_timing_derate -late 1.05
for {set round 0} {$round < 3} {incr round} {
  set restored 0
  dict for {key miss} [timing_misses] {
    lassign $miss slack launch capture
    if {[dict exists $misses_before $key] && $slack >= [lindex [dict get $misses_before $key] 0] - 0.5} {
      continue
    }
    if {[lindex $key 0] eq "min"} {
      set moved [list $launch SL $capture R]
    } else {
      set moved [list $capture SL $launch R]
    }
    foreach {name vt} $moved {
      if {$name eq ""} {
        continue
      }
      set cells $chain($name)
      if {[info exists parent($name)]} {
        lappend cells $parent($name)
      }
      foreach inst $cells {
        if {[flavor $inst] eq $vt} {
          set_flavor $inst L
          incr restored
        }
      }
    }
  }
  puts "clock_routed: timing round $round, $restored cells restored"
  if {$restored == 0} {
    break
  }
}
dict for {key miss} [timing_misses] {
  puts "clock_routed: miss left, $key [format %.2f [lindex $miss 0]]"
}

# reports on nominal arrivals
set_timing_derate -early 1.0
set_timing_derate -late 1.0
spread_report "final"
set file [open $reports/leaves.rpt w]
foreach name [lsort [array names leaf_pins]] {
  set cells [lmap inst $chain($name) {[$inst getMaster] getName}]
  if {[info exists parent($name)]} {
    lappend cells "below [[$parent($name) getMaster] getName]"
  }
  puts $file [format "%-70s %7.1f %7.1f  %s" $name $mean($name) [leaf_mean $name] $cells]
}
close $file
tee -quiet -file $reports/cells.rpt {report_cell_usage -verbose}

# the swaps on an untouched copy of the routed database: extraction rewrites the wires that it
# reads and drops the router's patches
set swaps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $masters [$inst getName]]} {
    error "clock_routed: [$inst getName] is new, which the routed copy cannot take"
  }
  if {[dict get $masters [$inst getName]] ne $master} {
    lappend swaps [$inst getName] $master
  }
}
set copy [odb::dbDatabase_create]
odb::read_db $copy $out/routed.odb
set copy_block [[$copy getChip] getBlock]
foreach {name master} $swaps {
  [$copy_block findInst $name] swapMaster [$copy findMaster $master]
}
puts "clock_routed: [expr {[llength $swaps] / 2}] clock cells swapped"
odb::write_db $copy $out/clocked.odb
