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
# constraints whose port delays take the neighbours' offset from the clock arrivals as they are
# read (the top's) are read again on the extracted wires
if {[info exists ::rtm_neighbour_late]} {
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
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
set top_level [info exists bank_view_dir]
set sinks {}
set leaf_of {}
set bank_leaves {}
if {$top_level} {
  set clock_pins [all_registers -clock [get_clocks clk] -clock_pins]
} else {
  set clock_pins [all_registers -clock_pins]
}
foreach pin $clock_pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set leaf [net_driver $net]
  if {$leaf eq ""} {
    continue
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] getName] eq "rtm_bank"} {
    lappend bank_leaves [$leaf getName]
  } else {
    lappend sinks $pin
  }
  lappend leaf_pins([$leaf getName]) $pin
  dict set leaf_of $inst [$leaf getName]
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

# a bank's clock pin stands for the bank's port registers, its tree's mean latency behind it.
# the arrivals are brought up to date as far as the leaf's level only, which is a fraction of a
# full update at the top
array set leaf_offset {}
proc leaf_mean {name} {
  global leaf_pins leaf_offset
  sta::redirect_string_begin
  sta::report_arrival -scene [lindex $::env(REPAIR_CORNERS) 0] [lindex $leaf_pins($name) 0]
  sta::redirect_string_end
  set sum 0.0
  foreach pin $leaf_pins($name) {
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  set offset [expr {[info exists leaf_offset($name)] ? $leaf_offset($name) : 0.0}]
  return [expr {$sum / [llength $leaf_pins($name)] + $offset}]
}

proc spread_report {title} {
  global sinks reports bank_leaves leaf_pins
  lassign [arrival_summary $sinks] count low mean high
  set line [format "%s: %d sinks %.1f to %.1f ps (mean %.1f), spread %.1f ps" $title $count $low $high $mean [expr {$high - $low}]]
  if {[llength $bank_leaves]} {
    append line ", bank clock pins [lmap name $bank_leaves {format %.1f [clock_arrival [lindex $leaf_pins($name) 0]]}] ps"
  }
  puts "clock_routed: $line"
  set file [open $reports/spread.rpt a]
  puts $file $line
  close $file
  return [list $low $high]
}

# setup and hold slack under the guard's margin by endpoint, with the launching and the
# capturing leaf. hold keeps 2 ps for the difference between this session, with both corners
# loaded, and sign-off's sessions of one corner each. setup keeps the eco stage's 10 ps, since
# that stage cannot repair a path whose cells are all slvt already: trial 56a lost 6.3 ps on
# u_front.resolve_slot into a lane's staged_lookup, the die's worst path, by an rvt tree buffer
set guard_margin {min 2.0 max 10.0}
proc timing_misses {} {
  global leaf_of guard_margin
  set misses {}
  foreach kind {min max} {
    foreach path_end [find_timing_paths -path_delay $kind -slack_max [dict get $guard_margin $kind] -group_path_count 10000 -endpoint_path_count 1] {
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

# leaves of the registers that the port delays refer to
set reference_leaves {}
foreach label [lsort [array names ::clock_arrival::chosen]] {
  set pin [sta::sta_to_db_pin $::clock_arrival::chosen($label)]
  if {[dict exists $leaf_of [$pin getInst]]} {
    lappend reference_leaves [dict get $leaf_of [$pin getInst]]
  }
}
puts "clock_routed: port delays refer to the leaves $reference_leaves"
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# the leaves are balanced on nominal arrivals
set_timing_derate -early 1.0
set_timing_derate -late 1.0
spread_report "routed"

proc set_flavor {inst vt} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base old] || $old eq $vt} {
    return 0
  }
  swap_master $inst ${base}_ASAP7_75t_$vt
  return 1
}

# the top's clock cells are held against repair, and only this stage changes them
proc swap_master {inst master} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
  $inst setDoNotTouch $held
}

proc flavor {inst} {
  set vt ""
  regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt
  return $vt
}

if {$top_level} {
  # every cell from a leaf up to the trunk, whose buffers every branch shares
  set trunk_cells {clk_port clk_trunk* clk_north_* clk_south_*}
  foreach name [array names leaf_pins] {
    set path $chain($name)
    set inst [lindex $path end]
    while 1 {
      set driver [net_driver [[clock_input $inst] getNet]]
      if {$driver eq ""} {
        break
      }
      set trunk 0
      foreach pattern $trunk_cells {
        if {[string match $pattern [$driver getName]]} {
          set trunk 1
        }
      }
      if {$trunk} {
        break
      }
      lappend path $driver
      set inst $driver
    }
    set path_cells($name) $path
    set length [llength $path]
    foreach inst $path {
      lappend leaves_below([$inst getName]) $name
      set depth([$inst getName]) [incr length -1]
    }
  }

  # a leaf's distance outside its window, negative when early
  proc leaf_excess {name} {
    global window
    lassign $window($name) low high
    set value [leaf_mean $name]
    if {$value > $high} {
      return [expr {$value - $high}]
    } elseif {$value < $low} {
      return [expr {$value - $low}]
    }
    return 0.0
  }

  # each cell, from the tap down, one step faster where all its leaves are late and slower where
  # all are early. a step stays where it brings the leaves' summed excess down without raising
  # the largest one
  proc balance_cells {names} {
    global leaves_below depth block
    set cells {}
    foreach cell [array names leaves_below] {
      foreach name $leaves_below($cell) {
        if {$name in $names} {
          lappend cells [list $depth($cell) $cell]
          break
        }
      }
    }
    set cells [lmap item [lsort -integer -index 0 [lsort -index 1 $cells]] {lindex $item 1}]
    for {set round 0} {$round < 4} {incr round} {
      set changed 0
      foreach cell $cells {
        set values [lmap name $leaves_below($cell) {leaf_excess $name}]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set inst [$block findInst $cell]
        set old [flavor $inst]
        if {$low >= 0.0 && $high > 0.0} {
          set vt [dict get {R L L SL SL ""} $old]
        } elseif {$high <= 0.0 && $low < 0.0} {
          set vt [dict get {SL L L R R ""} $old]
        } else {
          continue
        }
        if {$vt eq "" || ![set_flavor $inst $vt]} {
          continue
        }
        set after [lmap name $leaves_below($cell) {leaf_excess $name}]
        set sum_before [tcl::mathop::+ {*}[lmap value $values {expr {abs($value)}}]]
        set sum_after [tcl::mathop::+ {*}[lmap value $after {expr {abs($value)}}]]
        set max_before [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value)}}]]
        set max_after [tcl::mathfunc::max {*}[lmap value $after {expr {abs($value)}}]]
        if {$sum_after < $sum_before - 0.01 && $max_after <= $max_before + 0.01} {
          incr changed
        } else {
          set_flavor $inst $old
        }
      }
      puts "clock_routed: round $round, $changed cells changed"
      if {$changed == 0} {
        break
      }
    }
  }

  # the bank views' tree behind each bank's clock pin
  array set bank_tree {}
  set view [open $bank_view_dir/clock.txt]
  foreach line [split [read $view] "\n"] {
    if {[llength $line] == 2} {
      set bank_tree([lindex $line 0]) [lindex $line 1]
    }
  }
  close $view
  foreach name {insertion_ps min_ps max_ps} {
    if {![info exists bank_tree($name)]} {
      error "clock_routed: no $name in $bank_view_dir/clock.txt"
    }
  }
  if {[llength $bank_leaves] != [llength $bank_places] / 4} {
    error "clock_routed: [llength $bank_leaves] bank clock pins found"
  }

  # the four bank pins first, each to within 2.5 ps of their mean. a swap moves a pin by 5 to 8 ps.
  # pulled to the earliest pin instead (trial 56c), the banks' sinks left the top's leaves a window
  # 4.4 ps narrower, the guard took back the return registers' leaves, and flat skew at SS came
  # out 85.7 ps against 81.0 ps
  foreach name $bank_leaves {
    set leaf_offset($name) $bank_tree(insertion_ps)
  }
  sta::worst_slack_cmd max
  foreach name [array names leaf_pins] {
    set mean($name) [leaf_mean $name]
  }
  set bank_target [expr {[tcl::mathop::+ {*}[lmap name $bank_leaves {leaf_mean $name}]] / [llength $bank_leaves]}]
  foreach name $bank_leaves {
    set window($name) [list [expr {$bank_target - 2.5}] [expr {$bank_target + 2.5}]]
  }
  balance_cells $bank_leaves

  # then the top's own leaves into the banks' sinks: from the earliest bank's earliest sink to the
  # latest bank's latest
  sta::worst_slack_cmd max
  set pins [lmap name $bank_leaves {expr {[leaf_mean $name] - $bank_tree(insertion_ps)}}]
  set low [expr {[tcl::mathfunc::min {*}$pins] + $bank_tree(min_ps)}]
  set high [expr {[tcl::mathfunc::max {*}$pins] + $bank_tree(max_ps)}]
  puts [format "clock_routed: bank pins %s ps, window %.1f to %.1f ps" [lmap pin $pins {format %.1f $pin}] $low $high]
  set top_leaves {}
  foreach name [array names leaf_pins] {
    if {$name ni $bank_leaves} {
      lappend top_leaves $name
      set window($name) [list $low $high]
    }
  }
  balance_cells [lsort $top_leaves]
} else {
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

  # a register that drives an output is never clocked earlier: the output's minimum delay lets this
  # stage see about 18 ps of hold there, where flat timing at FF has about 1 ps
  set launch_leaves {}
  foreach cell [get_fanin -to [delete_from_list [all_outputs] [get_ports -quiet scan_*]] -startpoints_only -only_cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [dict exists $leaf_of $inst]} {
      dict set launch_leaves [dict get $leaf_of $inst] 1
    }
  }
  puts "clock_routed: [dict size $launch_leaves] leaves launch into outputs"

  # a cell changes only where every leaf below it stays inside the window from the other side
  proc try_flavor {inst vt names} {
    global high low launch_leaves
    foreach name $names {
      if {$vt eq "SL" && [dict exists $launch_leaves $name]} {
        return 0
      }
    }
    set old [[$inst getMaster] getName]
    if {![set_flavor $inst $vt]} {
      return 0
    }
    sta::worst_slack_cmd max
    foreach name $names {
      set after [leaf_mean $name]
      if {($vt eq "R" && $after > $high) || ($vt eq "SL" && $after < $low)} {
        swap_master $inst $old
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
}
spread_report "balanced"

# a cell back to its master in the routed database
proc restore_cell {inst} {
  global masters
  set original [dict get $masters [$inst getName]]
  if {[[$inst getMaster] getName] eq $original} {
    return 0
  }
  swap_master $inst $original
  return 1
}

# a swap also changes the pin capacitance on its input net, which moves the leaves beside it by a
# few tenths of a picosecond (0.22 ps on run 55's bank), so an endpoint may lose up to
# guard_tolerance below the smaller of its slack before and the margin
set guard_tolerance 0.5
proc guard_failures {} {
  global misses_before guard_margin guard_tolerance
  set failures {}
  dict for {key miss} [timing_misses] {
    set floor [dict get $guard_margin [lindex $key 0]]
    if {[dict exists $misses_before $key]} {
      set floor [expr {min($floor, [lindex [dict get $misses_before $key] 0])}]
    }
    if {[lindex $miss 0] < $floor - $guard_tolerance} {
      dict set failures $key $miss
    }
  }
  return $failures
}

# each leaf of a failing path with the way its swaps hurt: a launch made later or a capture made
# earlier costs setup, the other way round hold. a port's side stands for the register that its
# delay refers to, which launches for an input and captures for an output
proc guard_leaves {key miss} {
  global reference_leaves
  set leaves {}
  foreach name [lrange $miss 1 2] side {launch capture} {
    set hurt [expr {([lindex $key 0] eq "max") == ($side eq "launch") ? "slower" : "faster"}]
    if {$name eq ""} {
      foreach reference $reference_leaves {
        lappend leaves $reference $hurt
      }
    } else {
      lappend leaves $name $hurt
    }
  }
  return $leaves
}

# threshold voltages from fast to slow
proc vt_rank {master} {
  regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt
  return [dict get {SL 0 L 1 R 2} $vt]
}

proc hurting {inst hurt} {
  global masters
  set now [vt_rank [[$inst getMaster] getName]]
  set before [vt_rank [dict get $masters [$inst getName]]]
  return [expr {$hurt eq "slower" ? $now > $before : $now < $before}]
}

# the cells that move a leaf
proc leaf_cells {name} {
  global path_cells chain parent
  if {[info exists path_cells($name)]} {
    return $path_cells($name)
  }
  set cells $chain($name)
  if {[info exists parent($name)]} {
    lappend cells $parent($name)
  }
  return $cells
}

# level 0 is the leaf itself, level 1 the leaves below the net ahead of its chain, and so on up
proc ancestor_nets {name} {
  global chain
  set nets {}
  set inst [lindex $chain($name) end]
  while 1 {
    set net [[clock_input $inst] getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend nets [$net getName]
    set inst [net_driver $net]
    if {$inst eq "" || [clock_input $inst] eq "NULL"} {
      break
    }
  }
  return $nets
}

set leaves_on_net {}
foreach name [lsort [array names leaf_pins]] {
  set ancestors($name) [ancestor_nets $name]
  foreach net $ancestors($name) {
    dict lappend leaves_on_net $net $name
  }
}

proc leaves_at {name level} {
  global ancestors leaves_on_net
  if {$level == 0} {
    return [list $name]
  }
  if {$level > [llength $ancestors($name)]} {
    return {}
  }
  return [dict get $leaves_on_net [lindex $ancestors($name) [expr {$level - 1}]]]
}

# a swap that moved a failing path's leaf the wrong way goes back, one cell a round on each leaf's
# path from the leaf up, so that a tap that many leaves share goes back last. only where no such
# swap is left on any failing endpoint's leaves, the swaps below the nets that their paths share
# go back, one level up the tree a round: those changed the pin capacitance on the shared net
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set levels {}
for {set round 0} {$round < 16} {incr round} {
  set failures [guard_failures]
  set restored 0
  dict for {key miss} $failures {
    set count 0
    foreach {name hurt} [guard_leaves $key $miss] {
      foreach inst [leaf_cells $name] {
        if {[hurting $inst $hurt] && [restore_cell $inst]} {
          incr count
          break
        }
      }
    }
    if {$count > 0} {
      puts [format "clock_routed: %s at %.2f ps takes back %d cells" $key [lindex $miss 0] $count]
    }
    incr restored $count
  }
  if {$restored == 0} {
    dict for {key miss} $failures {
      dict incr levels $key
      set count 0
      foreach {name hurt} [guard_leaves $key $miss] {
        foreach other [leaves_at $name [dict get $levels $key]] {
          foreach inst [leaf_cells $other] {
            incr count [restore_cell $inst]
          }
        }
      }
      puts [format "clock_routed: %s at %.2f ps takes back %d cells %d levels up" $key [lindex $miss 0] $count [dict get $levels $key]]
      incr restored $count
    }
  }
  puts "clock_routed: timing round $round, $restored cells restored"
  if {[dict size $failures] == 0} {
    break
  }
}
set failures [guard_failures]
dict for {key miss} $failures {
  puts "clock_routed: endpoint under the margin, $key [format %.2f [lindex $miss 0]] ps"
}

# reports on nominal arrivals
set_timing_derate -early 1.0
set_timing_derate -late 1.0
lassign [spread_report "final"] final_low final_high
if {$top_level} {
  # the top's limit holds for every sink, the banks' sinks behind their pins included
  foreach name $bank_leaves {
    set pin [expr {[leaf_mean $name] - $bank_tree(insertion_ps)}]
    set final_low [expr {min($final_low, $pin + $bank_tree(min_ps))}]
    set final_high [expr {max($final_high, $pin + $bank_tree(max_ps))}]
  }
  puts [format "clock_routed: every sink %.1f to %.1f ps, spread %.1f ps" $final_low $final_high [expr {$final_high - $final_low}]]
}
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

# no database where the guard left an endpoint under its floor. a spread over the level's share is
# reported and the flow goes on, because the share is a budget and flat timing judges the skew
if {[dict size $failures] > 0} {
  error "clock_routed: [dict size $failures] endpoints under the guard's floor"
}
if {$final_high - $final_low > $clock_routed_spread} {
  set line [format "over the share: sinks spread %.1f ps, share %.1f ps" [expr {$final_high - $final_low}] $clock_routed_spread]
  puts "WARNING: clock_routed: $line"
  set file [open $reports/spread.rpt a]
  puts $file $line
  close $file
}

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
  set inst [$copy_block findInst $name]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [$copy findMaster $master]
  $inst setDoNotTouch $held
}
puts "clock_routed: [expr {[llength $swaps] / 2}] clock cells swapped"
odb::write_db $copy $out/clocked.odb
