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
set row_x [expr {$core_x1 - $ram_count * $ram_width - ($ram_count - 1) * $data_channel}]

# tag sram west of the row, mirrored so that its outputs face the data srams' address pins
set tag_master [[ord::get_db] findMaster $tag_ram]
set tag_width [ord::dbu_to_microns [$tag_master getWidth]]
set tag_height [ord::dbu_to_microns [$tag_master getHeight]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tag_ram} {
    set tag_x [expr {$row_x - $data_channel - $compare_gap - $tag_width}]
    place_macro -macro_name [$inst getName] -location [list $tag_x [expr {$core_y1 - $tag_height}]] -orientation $tag_orient
  }
}

# pin channels take only escapes and hold cells
for {set k 0} {$k < $ram_count} {incr k} {
  set channel_x1 [expr {$core_x1 - ($ram_count - $k) * $ram_width - ($ram_count - 1 - $k) * $data_channel}]
  set channel_x0 [expr {$channel_x1 - $data_channel + $macro_halo}]
  set channel_x1 [expr {$channel_x1 - $macro_halo}]
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $channel_x0] [ord::microns_to_dbu $ram_y] \
    [ord::microns_to_dbu $channel_x1] [ord::microns_to_dbu $core_y1]]
  $blockage setMaxDensity $channel_density
}

# pins by band along the spine edge
set die_mid [expr {$die_y1 / 2.0}]
place_pin -pin_name clk -layer [lindex $pin_layers 1] -location [list 0 $die_mid] -pin_size {0.128 0.032}
foreach {band patterns low high} $pin_bands {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
      if {[string match $pattern $port] && $port ne "clk"} {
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
