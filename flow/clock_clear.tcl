# axis-parallel segment against a box, both in dbu
proc segment_hits {x0 y0 x1 y1 box} {
  lassign $box left bottom right top
  if {$x0 > $x1} {
    lassign [list $x1 $x0] x0 x1
  }
  if {$y0 > $y1} {
    lassign [list $y1 $y0] y0 y1
  }
  expr {$x1 > $left && $x0 < $right && $y1 > $bottom && $y0 < $top}
}

# either L-shaped route between two points with its horizontal leg clear of every box. the srams
# block M1 to M4, so a vertical wire crosses them on M5, but a horizontal one needs M6, which the
# router left for a detour round the sram in run 49
proc route_clear {x0 y0 x1 y1 boxes} {
  foreach row [list $y0 $y1] {
    set clear 1
    foreach box $boxes {
      if {[segment_hits $x0 $row $x1 $row $box]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return 1
    }
  }
  return 0
}

proc inside_any {x y boxes} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 1
    }
  }
  return 0
}

# wire length from a spot to its source and loads, or -1 where a wire crosses a box
proc clear_cost {x y points boxes} {
  set cost 0
  foreach point $points {
    lassign $point px py
    if {![route_clear $x $y $px $py $boxes]} {
      return -1
    }
    set cost [expr {$cost + abs($px - $x) + abs($py - $y)}]
  }
  return $cost
}

# buffers of the tree's upper levels below a net, top level first, moved clear of the macros (halo, search
# reach and step in um). a negative halo shrinks each box, so that a cell beside a macro is reached
proc clear_clock_buffers {root halo reach step} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set grow [expr {round($halo * $micron)}]
      lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
  }
  set core [$block getCoreArea]
  set moved 0
  set left 0
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set out_net [$output getNet]
      lappend pending $out_net

      # upper levels only: a leaf's wires are short, and routed within 5 ps of the estimate
      set upper 1
      foreach load [$out_net getITerms] {
        if {[$load isInputSignal] && ![string match clkbuf_* [[$load getInst] getName]]} {
          set upper 0
          break
        }
      }
      if {!$upper} {
        continue
      }

      # the wire that feeds the buffer and those that it drives
      set points {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend points [lrange [$other getAvgXY] 1 2]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      foreach load [$out_net getITerms] {
        if {[$load isInputSignal]} {
          lappend points [lrange [$load getAvgXY] 1 2]
        }
      }
      lassign [$inst getLocation] x y
      if {[clear_cost $x $y $points $boxes] >= 0} {
        continue
      }

      # nearest clear spot on a grid around the buffer
      set best ""
      set span [expr {round($reach * $micron)}]
      set pitch [expr {round($step * $micron)}]
      for {set cx [expr {max([$core xMin], $x - $span)}]} {$cx <= min([$core xMax], $x + $span)} {incr cx $pitch} {
        for {set cy [expr {max([$core yMin], $y - $span)}]} {$cy <= min([$core yMax], $y + $span)} {incr cy $pitch} {
          if {[inside_any $cx $cy $boxes]} {
            continue
          }
          set cost [clear_cost $cx $cy $points $boxes]
          if {$cost >= 0 && ($best eq "" || $cost < $best_cost)} {
            set best [list $cx $cy]
            set best_cost $cost
          }
        }
      }
      if {$best eq ""} {
        puts "[$inst getName]: no spot within $reach um clears the macros"
        incr left
        continue
      }
      puts [format "%s: moved %.1f um clear of the macros" [$inst getName] \
        [expr {(abs([lindex $best 0] - $x) + abs([lindex $best 1] - $y)) / double($micron)}]]
      $inst setLocation {*}$best
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts "clock buffers moved clear of the macros: $moved, $left left crossing"
}
