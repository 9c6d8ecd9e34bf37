# M4 grid of the north half, on the north banks' own grid
# the north banks sit 143.1 um up, which is not a whole number of M4 pitches, so their M4 pins
# lie 12 nm off the die's grid and the router found no access point for one of them. the north
# half therefore gets its own M4 pattern from the banks' origin, and the south half keeps the die's.
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M4]
set grid [$block findTrackGrid $layer]
if {[$grid getNumGridPatternsY] == 1} {
  lassign [$grid getGridPatternY 0] origin count step
  set north_y [lindex [[$block findInst u_bank2] getLocation] 1]
  set south_count [expr {($north_y - 5 * $step - $origin) / $step}]
  set north_origin [expr {$north_y + $origin}]
  set north_count [expr {([[$block getDieArea] yMax] - $north_origin) / $step + 1}]
  set x_patterns {}
  for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
    lappend x_patterns [$grid getGridPatternX $index]
  }

  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $layer]
  foreach pattern $x_patterns {
    $grid addGridPatternX {*}$pattern
  }
  $grid addGridPatternY $origin $south_count $step
  $grid addGridPatternY $north_origin $north_count $step
  puts "north M4 grid from [ord::dbu_to_microns $north_origin] um, $north_count tracks"
}
