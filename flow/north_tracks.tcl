# M4 and M6 grids of the north half, on the north banks' own grids
# the north banks sit 143.1 um up, which is a whole number of neither M4 nor M6 pitches, so
# their pins on those layers lie off the die's grid: the router found no access point for an
# M4 pin (DRT-0073) and no path from M6 pins (DRT-0255). the north half therefore gets its own
# pattern on both pin layers from the banks' origin, and the south half keeps the die's.
set block [ord::get_db_block]
# in database units, apart from the settings' north_y in microns, which the floorplan uses after this
set north_bank_dbu [lindex [[$block findInst u_bank2] getLocation] 1]
foreach layer_name {M4 M6} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$grid getNumGridPatternsY] != 1} {
    puts "$layer_name grid already split"
    continue
  }
  lassign [$grid getGridPatternY 0] origin count step
  if {$north_bank_dbu % $step == 0} {
    puts "north banks on the die's $layer_name grid"
    continue
  }
  set south_count [expr {($north_bank_dbu - 5 * $step - $origin) / $step}]
  set north_origin [expr {$north_bank_dbu + $origin}]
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
  puts "north $layer_name grid from [ord::dbu_to_microns $north_origin] um, $north_count tracks"
}
