source flow/open.tcl
read_db $out/scan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# spine rails and straps, M7 over the whole die with the supply pins
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
  -pitch $strap_pitch -offset [dict get $m5_strap offset]
# M6 pairs at offset 0.213 lie 69 nm inside the die at its south and north edges; at 0.513 the
# north pair's second strap and its vias stood 0.23 um outside the die
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.213
# the M7 pairs stand clear of the bank edges (x 129.708 and 229.716), so that no strap lands
# on the edge of a bank's supply pins
add_pdn_stripe -grid core -layer M7 -width [dict get $m7_strap width] -spacing [dict get $m7_strap spacing] \
  -pitch $m7_pitch -offset [dict get $m7_strap offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default V6 arrays break the via spacing rule, so the cut pitch is set
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# the core's M7 straps run over the banks, whose abstract blocks only M1 to M6, and land on
# their M6 supply pins. straps of a bank grid of their own ended short of the die edge above the
# north banks, so those banks' supplies had no path to the rest of the grid (run 37's sign-off)
define_pdn_grid -name banks -macro -cells rtm_bank -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.078 0.078}

# the spill sram's M4 pins under the M5 straps
define_pdn_grid -name spill -macro -cells $spill_ram -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid spill -layers {M4 M5}

pdngen

# the M7 straps run 9 nm past the die's south and north edges (the grid carries them to the die
# edge and then onto its own grid), which the global router reports as wires outside the die:
# each strap is cut at the die edge. a via outside the die is an error
set block [ord::get_db_block]
set die [$block getDieArea]
set clipped 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax]
          && [$box yMax] <= [$die yMax]} {
        continue
      }
      if {[$box isVia]} {
        error "pdn: a via of $net_name at [$box xMin] [$box yMin] lies outside the die"
      }
      odb::dbSBox_create $swire [$box getTechLayer] [expr {max([$box xMin], [$die xMin])}] \
        [expr {max([$box yMin], [$die yMin])}] [expr {min([$box xMax], [$die xMax])}] \
        [expr {min([$box yMax], [$die yMax])}] [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr clipped
    }
  }
}
puts "pdn: $clipped strap ends cut at the die edge"

# the supply pins are drawn from the straps before the cut and keep their full length. run 53
# wrote them 9 nm beyond the outline into the abstract and the gds, so they are cut the same way
set clipped 0
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax]
            && [$box yMax] <= [$die yMax]} {
          continue
        }
        odb::dbBox_create $bpin [$box getTechLayer] [expr {max([$box xMin], [$die xMin])}] \
          [expr {max([$box yMin], [$die yMin])}] [expr {min([$box xMax], [$die xMax])}] \
          [expr {min([$box yMax], [$die yMax])}]
        odb::dbBox_destroy $box
        incr clipped
      }
    }
  }
}
puts "pdn: $clipped supply pin shapes cut at the die edge"

# every M7 strap over a bank lands on each of that bank's M6 supply straps with one via array,
# whatever segments the abstract gives those straps
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtm_bank"} {
    continue
  }
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set rows {}
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "M6"} {
          lappend rows [expr {[$shape yMin] + [$shape yMax]}]
        }
      }
    }
    set rows [llength [lsort -unique $rows]]
    set straps 0
    set vias 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire xMin] < [$box xMin] || [$wire xMax] > [$box xMax]} {
          continue
        }
        if {[$wire isVia]} {
          set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
          if {[[$via getBottomLayer] getName] eq "M6" && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
            incr vias
          }
        } elseif {[[$wire getTechLayer] getName] eq "M7" && [$wire yMin] <= [$box yMin] && [$wire yMax] >= [$box yMax]} {
          incr straps
        }
      }
    }
    puts "pdn: [$inst getName] $net_name: $straps M7 straps, $rows M6 straps, $vias vias"
    if {$straps == 0 || $vias != $straps * $rows} {
      error "pdn: [$inst getName] $net_name has $vias M6 to M7 vias, not $straps x $rows"
    }
  }
}
write_db $out/pdn.odb
