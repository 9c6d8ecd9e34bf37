# clock tree settings
set trunk_cell BUFx16f_ASAP7_75t_L
set bank_drive_cell BUFx24_ASAP7_75t_L
set trunk_pitch 90.0
# nominal window at SS (specification, Clocks)
set insertion_window {510 550}
set spine_balance 15

source flow/bank_facing.tcl
source flow/clock_balance.tcl
source flow/clock_leaves.tcl
source flow/clock_gates.tcl
set block [ord::get_db_block]

# clock gates split by location, their enables buffered again
split_clock_gates $clock_gate_max_sinks $clock_gate_max_span $clock_gate_cell
estimate_parasitics -placement
repair_design
detailed_placement

# bank tree insertion, from the bank's own tree once it is built
array set bank_tree {insertion_ps 290 min_ps 270 max_ps 310}
set bank_tree_view $bank_view_dir/clock.txt
if {[file exists $bank_tree_view]} {
  set view [open $bank_tree_view]
  foreach line [split [read $view] "\n"] {
    if {[llength $line] == 2 && [info exists bank_tree([lindex $line 0])]} {
      set bank_tree([lindex $line 0]) [lindex $line 1]
    }
  }
  close $view
}
puts "bank tree: insertion $bank_tree(insertion_ps) min $bank_tree(min_ps) max $bank_tree(max_ps) ps"

proc clock_buffer {name cell x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set x [expr {min(max(round($x * $dbu), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(round($y * $dbu), [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# buffers spaced evenly along a path of corner points, the last one at its end
proc clock_path {name cell points input} {
  global trunk_pitch
  set segments {}
  set length 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend segments [list $x0 $y0 $x1 $y1 $step]
    set length [expr {$length + $step}]
  }
  set count [expr {max(1, int(ceil($length / $trunk_pitch)))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / $count}]
    foreach segment $segments {
      lassign $segment x0 y0 x1 y1 step
      set fraction [expr {$step > 0 ? min($along / $step, 1.0) : 1.0}]
      set along [expr {$along - $step}]
      if {$along <= 1e-6} {
        break
      }
    }
    set x [expr {$x0 + ($x1 - $x0) * $fraction}]
    set y [expr {$y0 + ($y1 - $y0) * $fraction}]
    set net [clock_buffer ${name}_$index $cell $x $y $net]
  }
  return $net
}

# die, banks and the spine between them
set die [$block getDieArea]
set centre_x [um [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [um [expr {([$die yMin] + [$die yMax]) / 2}]]
set spine_west 0.0
set spine_east [um [$die xMax]]
set banks {}
foreach {bank orient row column} $bank_places {
  lappend banks $bank
  set box [[$block findInst $bank] getBBox]
  set bank_middle($bank) [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[um [$box xMax]] <= $centre_x} {
    set spine_west [expr {max($spine_west, [um [$box xMax]])}]
  } else {
    set spine_east [expr {min($spine_east, [um [$box xMin]])}]
  }
  set bank_row($bank) $row
}
set spine_x [expr {($spine_west + $spine_east) / 2}]
foreach row {north south} {
  set sum 0.0
  set count 0
  foreach bank $banks {
    if {$bank_row($bank) eq $row} {
      set sum [expr {$sum + $bank_middle($bank)}]
      incr count
    }
  }
  set pair_y($row) [expr {$sum / $count}]
}

# clock loads by group
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set facing [bank_facing $clock_net $banks]
# a register that exchanges data with one bank only but lies beyond that bank's rows, more than
# facing_reach above or below it, is clocked from the core tree: run 46 clocked bank 3's return
# registers near the south edge from that bank's tap in the north, 190 um away, and they were the
# latest sinks of the die (603 ps at SS, routed). so is one in the far half of the spine: run 50
# clocked bank 0's fill registers, placed beside bank 1, from bank 0's branch 80 um away, and
# they were the latest sinks of the die again (581.6 ps)
set facing_reach 10.0
set facing_width [expr {$spine_width / 2}]
set beside [dict create]
foreach index [dict keys $facing] {
  dict set beside $index {}
  set box [[$block findInst [lindex $banks $index]] getBBox]
  set reach [expr {round($facing_reach * [$block getDbUnitsPerMicron])}]
  set width [expr {round($facing_width * [$block getDbUnitsPerMicron])}]
  set far 0
  foreach inst [dict get $facing $index] {
    lassign [$inst getLocation] x y
    if {$y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach
        && $x >= [$box xMin] - $width && $x <= [$box xMax] + $width} {
      dict lappend beside $index $inst
    } else {
      incr far
    }
  }
  puts "bank [lindex $banks $index]: $far registers that exchange data with it lie beyond its rows or across the spine, on the core tree"
}
set facing $beside
foreach index [dict keys $facing] {
  foreach inst [dict get $facing $index] {
    set group([$inst getName]) $index
  }
}
foreach index [lsort [dict keys $facing]] {
  puts "bank [lindex $banks $index]: [llength [dict get $facing $index]] spine registers"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $spill_ram} {
    set spill $inst
  }
}
foreach iterm [$spill getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
    set spill_clock $iterm
  }
}
set clk_registers [clock_registers $clock_net]
set pclk_registers [clock_registers [[$block findBTerm pclk] getNet]]

# a gate joins a bank branch when every register behind it does
set loads {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[info exists bank_middle($name)]} {
    set key bank:$name
  } elseif {$inst eq $spill} {
    set key spill
  } elseif {[cone_kind $inst] eq "gate"} {
    set behind [lsort -unique [lmap register [clock_registers [[$inst findITerm GCLK] getNet]] {
      expr {[info exists group([$register getName])] ? $group([$register getName]) : "core"}}]]
    set key [expr {[llength $behind] == 1 && $behind ne "core" ? "spine:$behind" : "core"}]
    if {$key eq "core"} {
      foreach register [clock_registers [[$inst findITerm GCLK] getNet]] {
        unset -nocomplain group([$register getName])
      }
    }
  } elseif {[info exists group($name)]} {
    set key spine:$group($name)
  } else {
    set key core
  }
  # the top's own registers hang from a tap at the end of the leg of their half
  if {$key eq "core"} {
    set key core_[expr {[um [lindex [$inst getLocation] 1]] >= $centre_y ? "north" : "south"}]
    if {[cone_kind $inst] eq "gate"} {
      foreach register [clock_registers [[$inst findITerm GCLK] getNet]] {
        set core_row([$register getName]) $key
      }
    } else {
      set core_row($name) $key
    }
  }
  dict lappend loads $key $iterm
  $iterm disconnect
}

# trunk from the port to the die centre
lassign [$clock_port getFirstPinLocation] found port_x port_y
set port_x [um $port_x]
set port_y [um $port_y]
set trunk [clock_buffer clk_port $trunk_cell $port_x $port_y $clock_net]
set centre [clock_path clk_trunk $trunk_cell [list $port_x $port_y $spine_x $port_y $spine_x $centre_y] $trunk]

# one leg to each bank pair; at its end, at one depth, a branch to each bank pin with its spine
# tap beside it, and the tap of the top's own registers of that half
set clock_nets {}
foreach row {north south} {
  set pair [clock_path clk_$row $trunk_cell [list $spine_x $centre_y $spine_x $pair_y($row)] $centre]
  set core_root($row) [clock_buffer clk_core_$row $clock_root_buffer $spine_x $pair_y($row) $pair]
  if {[dict exists $loads core_$row]} {
    foreach iterm [dict get $loads core_$row] {
      $iterm connect $core_root($row)
    }
  }
  lappend clock_nets [$core_root($row) getName]
  foreach bank $banks {
    if {$bank_row($bank) ne $row} {
      continue
    }
    set index [lsearch $banks $bank]
    set pin [lindex [dict get $loads bank:$bank] 0]
    lassign [$pin getAvgXY] found pin_x pin_y
    set pin_x [expr {min(max([um $pin_x], $spine_west), $spine_east)}]
    set pin_y [um $pin_y]
    set branch [clock_buffer clk_${bank}_pin $bank_drive_cell $pin_x $pin_y $pair]
    $pin connect $branch
    set tap_x [expr {$pin_x < $spine_x ? $pin_x + 2.0 : $pin_x - 2.0}]
    set tap [clock_buffer clk_${bank}_spine $clock_root_buffer $tap_x $pin_y $pair]
    foreach iterm [dict get $loads spine:$index] {
      $iterm connect $tap
    }
    lappend clock_nets [$tap getName]
  }
}
set trunk_insts [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clk_*]

# the trunk's nets at twice the spacing, so that the routed delay follows the estimate, and wider
# only on M6 and M7: M4's width rules (M4.W.3, M4.AUX.3) forbid a doubled wire, which left 21
# shapes that the router could not fix in run 49. the width is five times the minimum (160 nm),
# the first wider entry of the layers' width table and an odd multiple, since M6.W.3 and M7.W.3
# forbid an even multiple at a wire's end: run 51 left a 0.33 um M6 stub of double width with
# both ends bare
create_ndr -name clock_trunk -spacing {M4:M7 *2} -width {M6:M7 *5}
set trunk_nets 0
foreach name $trunk_insts {
  set net [[[$block findInst $name] findITerm Y] getNet]
  if {[llength [$net getBTerms]] == 0 && [string match clk_* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "clock trunk: [llength $trunk_insts] buffers, $trunk_nets nets on the trunk rule"

# legal trunk, held through the tree and repair
detailed_placement
foreach name $trunk_insts {
  [$block findInst $name] setPlacementStatus FIRM
}

# trees below the taps. a gate drives its patch without a tree, so it stands in its tap's tree
# as a sink beside the registers: listed, a gated net got a tree of its own, which the builder
# does not balance against its parent's (run 49's trial: leaf means spread over 130 ps in each
# tap tree)
lappend clock_nets [[[$block findBTerm pclk] getNet] getName]
# a level may set its sink clusters (clock_cluster_size, clock_cluster_diameter), else the defaults
set clustering {}
if {[info exists clock_cluster_size]} {
  lappend clustering -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter
}
# no dummy loads: the leaf balance below levels the leaves, and in run 49 a dummy beside a leaf's
# driver held it at the builder's branch point, up to 64 um from its registers (the leaf moves and
# splits below skip a leaf that drives anything but registers), with 85 ps of clock slew at TT
clock_tree_synthesis -clk_nets [join $clock_nets] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable {*}$clustering -balance_levels -repair_clock_nets -dont_use_dummy_load
# upper levels of the tree builder crossed up to 158 um of the spine with 10 loads (run 48,
# 145 ps of slew at TT): long wires get repeaters
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_wire_limit

# spill sram on a leaf buffer of its own beside it, a sibling of the nearest leaf of the core
# register tree: hung on that leaf itself (run 49), it pinned the leaf's driver beside the sram,
# 45 um from the leaf's registers, which then saw 64 ps of clock slew at TT
set leaves {}
lassign [$spill_clock getAvgXY] found spill_x spill_y
set pending [list $core_root([expr {[um $spill_y] >= $centre_y ? "north" : "south"}])]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    switch [cone_kind [$iterm getInst]] {
      register {incr registers}
      logic {
        set output [[$iterm getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
}
lassign [$spill_clock getAvgXY] found spill_x spill_y
set nearest ""
foreach net $leaves {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $spill_x) + abs($y - $spill_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $net
        set best $distance
      }
    }
  }
}
set leaf_driver ""
foreach iterm [$nearest getITerms] {
  if {[$iterm isOutputSignal]} {
    set leaf_driver [$iterm getInst]
  }
}
set spill_leaf [clock_buffer clk_spill_leaf [[$leaf_driver getMaster] getName] [um $spill_x] [um $spill_y] \
  [[$leaf_driver findITerm A] getNet]]
$spill_clock connect $spill_leaf
puts "spill sram clock on its own leaf beside [$nearest getName], whose driver stands [format %.1f [um $best]] um away"


# sinks by group
proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return [sta::find_pin "[$inst getName]/clk"]
}

set sinks(core_north) {}
set sinks(core_south) {}
lappend sinks(core_[expr {[um $spill_y] >= $centre_y ? "north" : "south"}]) [clock_pin $spill]
foreach index [dict keys $facing] {
  set sinks(spine$index) {}
}
foreach inst $clk_registers {
  if {[info exists group([$inst getName])]} {
    lappend sinks(spine$group([$inst getName])) [clock_pin $inst]
  } else {
    set name [$inst getName]
    if {![info exists core_row($name)]} {
      set core_row($name) core_[expr {[um [lindex [$inst getLocation] 1]] >= $centre_y ? "north" : "south"}]
    }
    lappend sinks($core_row($name)) [clock_pin $inst]
  }
}
set sinks(pclk) [lmap inst $pclk_registers {clock_pin $inst}]
foreach bank $banks {
  set sinks($bank) [list [clock_pin [$block findInst $bank]]]
}

# arrivals at the slow corner without derates, which the constraints add back when read again
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
estimate_parasitics -placement

# branches of each tap tree to its latest branch
set tap_nets [list core_north $core_root(north) core_south $core_root(south)]
foreach index [dict keys $facing] {
  lappend tap_nets spine$index [$block findNet clk_[lindex $banks $index]_spine_net]
}
# registers that the builder hung a level above its leaves go onto the nearest leaf of their branch
foreach {tree root} $tap_nets {
  puts "$tree tree: [leaf_sinks $sinks($tree) $root] clock sinks moved onto leaf nets"
}
# leaf nets of the tree builder whose registers spread wider than clock_net_span: the builder's
# clusters reached 62 um (run 46), and routed on the lower layers such a leaf of 21 registers
# reached 143 ps of slew at TT against 60. each is split in two along its longer side, the second
# half on a copy of its driver at that half's centre, the first half's driver moved to its own
# centre; three rounds
set micron [$block getDbUnitsPerMicron]
set span_limit [expr {round($clock_net_span * $micron)}]
set split 0
for {set round 0} {$round < 4} {incr round} {
  set wide {}
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] < 4 || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set leaf 1
    foreach iterm $loads {
      if {[cone_kind [$iterm getInst]] ni {register gate}} {
        set leaf 0
        break
      }
    }
    if {!$leaf} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) > $span_limit} {
      lappend wide [list $net $driver $loads [expr {$width >= $height ? 0 : 1}]]
    }
  }
  if {![llength $wide] || $round == 3} {
    break
  }
  foreach item $wide {
    lassign $item net driver loads axis
    set ordered [lsort -real -index 1 [lmap iterm $loads {
      list $iterm [lindex [$iterm getAvgXY] [expr {$axis + 1}]]}]]
    set half [expr {[llength $ordered] / 2}]
    set first [lmap pair [lrange $ordered 0 [expr {$half - 1}]] {lindex $pair 0}]
    set second [lmap pair [lrange $ordered $half end] {lindex $pair 0}]
    set inst [$driver getInst]
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split$split]
    set copy_net [odb::dbNet_create $block [$net getName]_split$split]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach iterm $second {
      $iterm disconnect
      $iterm connect $copy_net
    }
    foreach {target part} [list $inst $first $copy $second] {
      set sum_x 0
      set sum_y 0
      foreach iterm $part {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      $target setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
      $target setPlacementStatus PLACED
    }
    incr split
  }
}
puts "clock leaf nets split: $split, [llength $wide] left wider than $clock_net_span um"

# a leaf driver that the tree builder left at its branch point, more than half the span from its
# registers, moves to their centre: run 48 had leaves of 16 registers within 30 um driven from up
# to 60 um away, 88 um in all and 129 ps of slew at TT. the single wire ahead of it is driven by
# a larger buffer
set moved 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads] || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  if {[lsearch -not [lmap iterm $loads {cone_kind [$iterm getInst]}] register] >= 0} {
    continue
  }
  lassign [patch_centre $loads] x y
  lassign [$driver getAvgXY] found driver_x driver_y
  if {abs($driver_x - $x) + abs($driver_y - $y) > $span_limit / 2} {
    [$driver getInst] setLocation $x $y
    [$driver getInst] setPlacementStatus PLACED
    incr moved
  }
}
detailed_placement
puts "clock leaf drivers moved to their registers: $moved"

# every balance starts from levels built again: one trial of run 49 stopped in the timer with
# STA-2300 (a vertex's level against its search level) after some thousand insertions

# each tap tree's leaves, gate clones among them, brought to the mean of its late leaves (the
# given percentile), every leaf measured before any delay goes in. balanced branch by branch
# first, as in run 48, the trees with gate clones overshot by up to 224 ps, since each insertion
# moved the shared loads under the next measure
set leaves {}
foreach {tree root} $tap_nets {
  lappend leaves {*}[leaf_roots clk_${tree}_leaf $sinks($tree) $root $clock_leaf_percentile]
}
sta::levelize
balance_at_once $leaves 3
trim_delay_buffers $leaves 2
lift_late_leaves $leaves

# taps to their targets, the delay that they share ahead of the whole trunk
lassign $insertion_window earliest latest
set pin_target [expr {(($earliest - $bank_tree(min_ps)) + ($latest - $bank_tree(max_ps))) / 2.0}]
set roots {}
set shared {}
foreach bank $banks {
  set index [lsearch $banks $bank]
  set pin_arrival [mean_arrival $sinks($bank)]
  set target [expr {max($pin_target, $pin_arrival)}]
  lappend roots clk_${bank}_pin [[$block findInst clk_${bank}_pin] findITerm A] $sinks($bank) $target mean_arrival
  lappend shared [expr {$target - $pin_arrival}]
  set spine_target [expr {$target + $bank_tree(insertion_ps)}]
  lappend roots clk_${bank}_spine [[$block findInst clk_${bank}_spine] findITerm A] $sinks(spine$index) \
    $spine_target mean_arrival
  lappend shared [expr {$spine_target - [mean_arrival $sinks(spine$index)]}]
}

# each core tree's mean goes to the banks' mean sink arrival
set core_target [expr {$pin_target + $bank_tree(insertion_ps)}]
foreach row {north south} {
  lappend roots clk_core_$row [[$block findInst clk_core_$row] findITerm A] $sinks(core_$row) $core_target mean_arrival
  lappend shared [expr {$core_target - [mean_arrival $sinks(core_$row)]}]
}
set shared_delay [tcl::mathfunc::min {*}$shared]
if {$shared_delay > 0} {
  set all_pins {}
  foreach bank $banks {
    lappend all_pins {*}$sinks($bank)
  }
  sta::levelize
  balance [list clk_trunk [[$block findInst clk_trunk_1] findITerm A] $all_pins \
    [expr {[mean_arrival $all_pins] + $shared_delay}] mean_arrival] 3
}
sta::levelize
balance_at_once $roots 3

# legal, a last correction on the legal places
detailed_placement
sta::levelize
balance_at_once $roots 2

# leaves clocked ahead of the window, which the spread of their own tree leaves there
set leaves {}
set count 0
foreach {tree root} $tap_nets {
  array unset grouped
  foreach pin $sinks($tree) {
    set load [clock_leaf $pin $root]
    if {$load ne ""} {
      lappend grouped($load) $pin
    }
  }
  foreach load [by_name [array names grouped]] {
    if {[early_arrival $grouped($load)] < $earliest} {
      lappend leaves clk_leaf[incr count] $load $grouped($load) [expr {$earliest + $delay_step_guess / 2}] \
        early_arrival
    }
  }
}
if {[llength $leaves] > 0} {
  sta::levelize
  balance_at_once $leaves 2
}
detailed_placement

# held
set held 0
foreach inst [$block getInsts] {
  if {[string match clk_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    set_dont_touch [sta::find_instance [$inst getName]]
    incr held
  }
}
estimate_parasitics -placement

# arrival table
puts [format "%-24s %6s %8s %8s %8s" group sinks min mean max]
set all_min 1e9
set all_max -1e9
foreach bank $banks {
  set index [lsearch $banks $bank]
  set pin_arrival [mean_arrival $sinks($bank)]
  set rows [list "$bank pin" 1 $pin_arrival $pin_arrival $pin_arrival \
    "$bank flops" - [expr {$pin_arrival + $bank_tree(min_ps)}] [expr {$pin_arrival + $bank_tree(insertion_ps)}] \
      [expr {$pin_arrival + $bank_tree(max_ps)}] \
    "$bank spine registers" [llength $sinks(spine$index)] {*}[arrival_stats $sinks(spine$index)]]
  foreach {label count minimum mean maximum} $rows {
    puts [format "%-24s %6s %8.1f %8.1f %8.1f" $label $count $minimum $mean $maximum]
  }
  set offset [expr {[mean_arrival $sinks(spine$index)] - $pin_arrival - $bank_tree(insertion_ps)}]
  if {abs($offset) > $spine_balance} {
    puts [format "WARNING: %s spine registers %+.1f ps from its port registers" $bank $offset]
  }
  set all_min [expr {min($all_min, $pin_arrival + $bank_tree(min_ps), [lindex [arrival_stats $sinks(spine$index)] 0])}]
  set all_max [expr {max($all_max, $pin_arrival + $bank_tree(max_ps), [lindex [arrival_stats $sinks(spine$index)] 2])}]
}
foreach tree {core_north core_south pclk} {
  puts [format "%-24s %6s %8.1f %8.1f %8.1f" "$tree tree" [llength $sinks($tree)] {*}[arrival_stats $sinks($tree)]]
}
foreach tree {core_north core_south} {
  set all_min [expr {min($all_min, [lindex [arrival_stats $sinks($tree)] 0])}]
  set all_max [expr {max($all_max, [lindex [arrival_stats $sinks($tree)] 2])}]
}
puts [format "clk insertion %.1f to %.1f ps, skew %.1f ps, window %d to %d ps" $all_min $all_max \
  [expr {$all_max - $all_min}] $earliest $latest]
if {$all_min < $earliest || $all_max > $latest} {
  puts "WARNING: clk insertion outside its window"
}
puts "clock cells held: $held"
