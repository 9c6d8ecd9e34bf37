source flow/open.tcl
read_verilog $out/synth.v
link_design $::env(DESIGN)

# outline and rows
set die_x1 [lindex $die_area 2]
set die_y1 [lindex $die_area 3]
initialize_floorplan -site $site -die_area $die_area \
  -core_area [list $core_margin $core_margin [expr {$die_x1 - $core_margin}] [expr {$die_y1 - $core_margin}]]
source $track_script

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# data srams in a row against the east edge, flush north, each with a pin channel to its west
set data_rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $data_ram} {
    lappend data_rams [$inst getName]
  }
}
set data_rams [lsort -dictionary $data_rams]
set ram_count [llength $data_rams]
set ram_master [[ord::get_db] findMaster $data_ram]
set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]
set ram_y [expr {$core_y1 - $ram_height}]
for {set k 0} {$k < $ram_count} {incr k} {
  set ram_x [expr {$core_x1 - ($ram_count - $k) * $ram_width - ($ram_count - 1 - $k) * $data_channel}]
  place_macro -macro_name [lindex $data_rams $k] -location [list $ram_x $ram_y] -orientation $data_orient
}

# tag sram in the north-west corner, mirrored so that its outputs face the data srams' address pins
set core_x0 [ord::dbu_to_microns [$core xMin]]
set tag_master [[ord::get_db] findMaster $tag_ram]
set tag_height [ord::dbu_to_microns [$tag_master getHeight]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tag_ram} {
    place_macro -macro_name [$inst getName] -location [list $core_x0 [expr {$core_y1 - $tag_height}]] -orientation $tag_orient
  }
}

# pins by band along the spine edge
place_pin -pin_name clk -layer [lindex $pin_layers 1] -location [list 0 [expr {$die_y1 / 2.0}]] -pin_size {0.128 0.032} -force_to_die_boundary
foreach {band patterns low high} $pin_bands {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
      if {[string match $pattern $port]} {
        lappend names $port
      }
    }
  }
  set_io_pin_constraint -pin_names $names -region $pin_edge:$low-$high
}
place_pins -hor_layers $pin_layers -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $out/floorplan.odb
