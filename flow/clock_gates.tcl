# clock gates split by location
# a wrapper's gate clocks a register group that can span a whole strip of the floorplan (a fill
# line half covers the bank's 100 um fill strip), and the tree builder then hangs the whole group
# below one gate on nets of 100 um or more. a gate whose registers are more than limit, or spread
# wider than span, is cloned, one clone for each patch cut by halving along the longer side into
# near-equal parts, and never across a macro, and each clone stands at its patch's centre, so that
# every gated branch starts beside its registers at the depth of the ungated leaves. every clone
# shares the gate's clock,
# enable and scan enable nets. a level may give every gate a cell of its own (cell), strong enough
# to drive its patch without a tree below it

# the macros that stand in a load's row, counted from the west: loads with different counts have
# a macro between them, across which a horizontal clock wire must climb to M6 or go round (run 50's
# bank: gated patches across a data sram routed up to 40 ps later than estimated)
proc macro_column {iterm} {
  lassign [$iterm getAvgXY] found x y
  set count 0
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$y > $bottom && $y < $top && $x >= $right} {
      incr count
    }
  }
  return $count
}

proc gate_patches {iterms limit span} {
  if {[llength $iterms] > 1} {
    array set columns {}
    foreach iterm $iterms {
      lappend columns([macro_column $iterm]) $iterm
    }
    if {[array size columns] > 1} {
      set patches {}
      foreach column [lsort -integer [array names columns]] {
        lappend patches {*}[gate_patches $columns($column) $limit $span]
      }
      return $patches
    }
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $limit && ([llength $iterms] < 2 || max($width, $height) <= $span)} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set ordered [lmap pair [lsort -real -index 1 [lmap iterm $iterms {
    list $iterm [lindex [$iterm getAvgXY] $axis]}]] {lindex $pair 0}]
  # halves that both fill whole patches where they can
  set patches [expr {max(2, int(ceil([llength $iterms] / double($limit))))}]
  set first [expr {int(ceil($patches / 2.0)) * [llength $iterms] / $patches}]
  return [concat [gate_patches [lrange $ordered 0 [expr {$first - 1}]] $limit $span] \
    [gate_patches [lrange $ordered $first end] $limit $span]]
}

proc patch_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
}

proc split_clock_gates {limit span {cell ""}} {
  set block [ord::get_db_block]
  set master ""
  if {$cell ne ""} {
    set master [[ord::get_db] findMaster $cell]
  }
  set span [expr {round($span * [$block getDbUnitsPerMicron])}]
  set ::macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set gates 0
  set clones 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$master ne ""} {
      $inst swapMaster $master
    }
    set patches [gate_patches $loads $limit $span]
    if {[llength $patches] < 2} {
      continue
    }
    incr gates
    set index 0
    foreach patch $patches {
      if {$index == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_part$index"]
        foreach pin {CLK ENA SE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set patch_net [odb::dbNet_create $block "[$net getName]_part$index"]
        $patch_net setSigType [$net getSigType]
        [$gate findITerm GCLK] connect $patch_net
        foreach iterm $patch {
          $iterm disconnect
          $iterm connect $patch_net
        }
        incr clones
      }
      lassign [patch_centre $patch] x y
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      incr index
    }
  }
  puts "clock gates: $gates split into patches of at most $limit registers, $clones clones"
  return $clones
}
