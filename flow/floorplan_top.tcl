source flow/open.tcl
read_verilog $out/synth.v
link_design $::env(DESIGN)

# outline; rows run across the die and are cut at the banks
initialize_floorplan -site $site -die_area $die_area -core_area $die_area
source $track_script

# no row on the die's south or north edge. the south row's ground rail would lie half outside the
# die, the grid generator drops every via to it, and the cells of that row had no ground (run 37's
# sign-off); the north row's supply rail and its via stacks stood 23 nm outside the die
set block [ord::get_db_block]
set die_top [[$block getDieArea] yMax]
foreach row [$block getRows] {
  set row_y [lindex [$row getOrigin] 1]
  if {$row_y == 0 || $row_y + [[$row getSite] getHeight] == $die_top} {
    odb::dbRow_destroy $row
  }
}

# banks in mirrored pairs, pins toward the spine, flush with the die's west, east and south
# edges; the north banks sit on the channel
set die_x1 [lindex $die_area 2]
set die_y1 [lindex $die_area 3]
foreach {bank orient row column} $bank_places {
  set x [expr {$column eq "west" ? 0 : $die_x1 - $bank_width}]
  set y [expr {$row eq "south" ? 0 : $north_y}]
  place_macro -macro_name $bank -location [list $x $y] -orientation $orient -exact
}
source flow/north_tracks.tcl

# the channels between north and south banks stay plain
foreach x [list 0 [expr {$die_x1 - $bank_width}]] {
  odb::dbBlockage_create $block [ord::microns_to_dbu $x] [ord::microns_to_dbu $bank_height] \
    [ord::microns_to_dbu [expr {$x + $bank_width}]] [ord::microns_to_dbu $north_y]
}

# spill sram centred in the spine's south third, pins toward the bank-0 side
set spill_master [[ord::get_db] findMaster $spill_ram]
set spill_x [expr {$bank_width + ($spine_width - [ord::dbu_to_microns [$spill_master getWidth]]) / 2.0}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $spill_ram} {
    place_macro -macro_name [$inst getName] -location [list $spill_x $spill_y] -orientation $spill_orient
  }
}

# no cells in the lane east of the spill sram. its pins face west, but the registers that its
# read data feeds were placed on both sides of it, and the nets that crossed it, with only M6
# as a horizontal layer over it, took global-route detours of up to 8 times their length (run 31)
set spill_x1 [expr {$spill_x + [ord::dbu_to_microns [$spill_master getWidth]]}]
set spill_y1 [expr {$spill_y + [ord::dbu_to_microns [$spill_master getHeight]]}]
# the lane spans whole rows, or the rows that it cuts leave their end caps outside any row
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set lane_y0 [expr {floor(($spill_y - $macro_halo) / $row_height) * $row_height}]
set lane_y1 [expr {ceil(($spill_y1 + $macro_halo) / $row_height) * $row_height}]
odb::dbBlockage_create $block [ord::microns_to_dbu $spill_x1] [ord::microns_to_dbu $lane_y0] \
  [ord::microns_to_dbu [expr {$bank_width + $spine_width}]] [ord::microns_to_dbu $lane_y1]

# ports within the spine's width: pipes, spill, returns and scan south, the rest north. the placer
# keeps pin centres inside the region and the floorplan check reads pin boxes, so the region is
# narrowed by half the widest pin (run 48: scan_in[8]'s box began 4 nm inside the span)
set pin_half 0.0
foreach layer $pin_layers {
  set pin_half [expr {max($pin_half, [[[ord::get_db_tech] findLayer $layer] getWidth] / 2.0 / [$block getDbUnitsPerMicron])}]
}
set span [format "%.3f-%.3f" [expr {[lindex $pin_span 0] + $pin_half}] [expr {[lindex $pin_span 1] - $pin_half}]]
set south {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set edge $pin_edge
  foreach {side patterns} $port_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  lappend [expr {$edge eq "bottom" ? "south" : "north"}] $name
}
set_io_pin_constraint -pin_names $south -region bottom:$span
set_io_pin_constraint -pin_names $north -region top:$span

# no port pin under or beside the M5 and M7 strap pairs, which the grid runs to the die's north and
# south edges: the pins were placed before the grid, and in run 44 the router shorted 46 of them to
# the straps or broke spacing and end-of-line rules there. the pairs lie where flow/pdn_top.tcl
# puts them, the centre of the first strap at offset + k * pitch
set excludes {}
foreach {strap pitch} [list $m5_strap $strap_pitch $m7_strap $m7_pitch] {
  set offset [dict get $strap offset]
  set width [dict get $strap width]
  set spacing [dict get $strap spacing]
  for {set k 0} {$offset + $k * $pitch - $width / 2.0 < [lindex $pin_span 1]} {incr k} {
    set low [expr {$offset + $k * $pitch - $width / 2.0 - $pin_strap_clearance}]
    set high [expr {$offset + $k * $pitch + $width * 1.5 + $spacing + $pin_strap_clearance}]
    if {$high < [lindex $pin_span 0]} {
      continue
    }
    foreach edge {top bottom} {
      lappend excludes -exclude [format "%s:%.3f-%.3f" $edge $low $high]
    }
  }
}
puts "floorplan: [expr {[llength $excludes] / 4}] strap pairs kept free of port pins on each edge"
place_pins -hor_layers M6 -ver_layers $pin_layers -min_distance 2 -min_distance_in_tracks {*}$excludes

# taps, none in the blocked channels
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax]
        && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      odb::dbInst_destroy $inst
    }
  }
}

write_db $out/floorplan.odb
