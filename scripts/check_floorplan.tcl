source flow/asap7.tcl
source $::env(SETTINGS)
source flow/scan_rules.tcl

# plain channels between partitions are at most 10 um wide (requirements, floorplan), whatever
# the settings place the banks at
set max_channel 10.0
read_db $::env(ODB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# utilization over the core: cells, taps and macros, filler aside on a final database
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  set box [$inst getBBox]
  set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
}
set percent [expr {100.0 * $used / $core_area}]
puts [format "utilization %.1f%%" $percent]
if {[info exists utilization] && ($percent < [lindex $utilization 0] || $percent > [lindex $utilization 1])} {
  fail [format "utilization %.1f%% outside %s" $percent $utilization]
}

# macro orientation and keep-outs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set master [[$macro getMaster] getName]
  set expected ""
  if {[info exists macro_orient($master)]} {
    set expected $macro_orient($master)
  }
  if {[info exists macro_orient($name)]} {
    set expected $macro_orient($name)
  }
  if {$expected eq ""} {
    fail "$name ($master) has no orientation in the settings"
  } elseif {[$macro getOrient] ne $expected} {
    fail "$name is [$macro getOrient], settings say $expected"
  }
}
set halo [ord::microns_to_dbu $macro_halo]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo
        && [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      fail "[$inst getName] lies in the keep-out of [$macro getName]"
    }
  }
}

if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
}

# pin sides and layers
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set placed 0
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set placed 1
      set layer [[$box getTechLayer] getName]
      if {$layer ni $pin_layers} {
        fail "pin $name on $layer, not on $pin_layers"
      }
      set side ""
      if {[$box xMin] == [$die xMin]} { set side left }
      if {[$box xMax] == [$die xMax]} { set side right }
      if {[$box yMin] == [$die yMin]} { set side bottom }
      if {[$box yMax] == [$die yMax]} { set side top }
      set wanted $pin_edge
      foreach {edge patterns} [expr {[info exists port_edges] ? $port_edges : {}}] {
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            set wanted $edge
          }
        }
      }
      if {$side ne $wanted} {
        fail "pin $name on the [expr {$side eq {} ? {inside} : $side}] edge, not $wanted"
      }
      if {[info exists pin_span] && $side in {top bottom}
          && ([um [$box xMin]] < [lindex $pin_span 0] || [um [$box xMax]] > [lindex $pin_span 1])} {
        fail "pin $name outside the spine's width"
      }
    }
  }
  if {!$placed} {
    fail "pin $name is not placed"
  }
}

# routing layers against the limits file
set limits [read [open signoff/$::env(DESIGN).limits.toml]]
regexp {top_layer = "(M[0-9])"} $limits -> limit_layer
if {$max_layer ne $limit_layer} {
  fail "flow routes up to $max_layer, limits say $limit_layer"
}
set top_level [[[ord::get_db] getTech] findLayer $limit_layer]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_level getRoutingLevel]} {
        fail "supply wire of [$net getName] on [$layer getName], above $limit_layer"
        break
      }
    }
  }
}

# vt mix over the standard cells, taps aside
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
puts [format "slvt %d of %d cells, %.1f%%" $slvt $cells $share]
if {$share > $max_slvt} {
  fail [format "slvt share %.1f%% above %s%%" $share $max_slvt]
}

# outline, aspect and channels at the top
if {[info exists aspect]} {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  puts [format "aspect %.3f" $ratio]
  if {abs($ratio - [lindex $aspect 0]) > [lindex $aspect 1]} {
    fail [format "aspect %.3f, not %s" $ratio $aspect]
  }
}

# channels between the bank copies that the database holds, column by column
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rtm_bank"} {
    dict lappend columns [[$inst getBBox] xMin] $inst
  }
}
if {$::env(DESIGN) eq "rtm" && [dict size $columns] == 0} {
  fail "no bank copies to measure the channels between"
}
dict for {x insts} $columns {
  set stacked [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $insts]
  foreach south [lrange $stacked 0 end-1] north [lrange $stacked 1 end] {
    set gap [um [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]]
    puts [format "channel %s to %s %.2f um" [$south getName] [$north getName] $gap]
    if {$gap > $max_channel || $gap < 0} {
      fail [format "channel between %s and %s is %.2f um" [$south getName] [$north getName] $gap]
    }
  }
}

# scan chains, traced in the netlist from each scan input port
# a chain passes buffers and delay cells, scan flops from SI to QN, lockup latches from D to Q,
# and a bank from its scan_in pin to the scan_out pin of the same index
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* $master]} {
      lappend found [list flop $inst]
    } elseif {$pin eq "D" && [string match DLL* $master]} {
      lappend found [list latch $inst]
    } elseif {[regexp {^scan_in\[([0-9]+)\]$} $pin -> index] && [[$inst getMaster] isBlock]} {
      lappend found [list bank $inst $index]
    } elseif {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

if {[info exists scan_groups]} {
  set chains [expr {$scan_first + [tcl::mathop::+ {*}[dict values $scan_groups]]}]
  set visited 0
  for {set index 0} {$index < $chains} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops 0
    set latches 0
    set last ""
    set end ""
    while {$end eq ""} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        fail "chain $index: [llength $loads] scan loads after [expr {$flops + $latches}] elements"
        break
      }
      lassign [lindex $loads 0] kind inst bank_index
      switch $kind {
        flop {
          incr flops
          set last $inst
          set net [[$inst findITerm QN] getNet]
        }
        latch {
          incr latches
          set net [[$inst findITerm Q] getNet]
        }
        bank {
          set net [[$inst findITerm "scan_out\[$bank_index\]"] getNet]
        }
        port {
          set end $inst
        }
      }
      if {$net eq "NULL"} {
        fail "chain $index: open after [expr {$flops + $latches}] elements"
        break
      }
    }
    incr visited $flops
    if {$end ne "" && $end ne "scan_out\[$index\]"} {
      fail "chain $index ends on $end"
    }
    if {$last ne "" && [sync_first_stage [$last getName]]} {
      fail "chain $index ends on the synchronizer stage [$last getName]"
    }
    if {$index < $scan_first && $latches != 1} {
      fail "bank chain $index has $latches lockup latches"
    }
    puts "chain $index: $flops flops, $latches latches, to $end"
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  puts "chains hold $visited of $scan_flops scan flops"
  if {$visited != $scan_flops} {
    fail "[expr {$scan_flops - $visited}] scan flops are on no chain"
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: clean"
