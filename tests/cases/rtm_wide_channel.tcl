# channels of 12 um between the banks of each column
# the north banks move 2.07 um up from the 9.93 um that flow/rtm.tcl sets, where a channel of
# 12 um in the settings would place them
read_db $::env(ODB)
set block [ord::get_db_block]
set step [expr {round(2.07 * [$block getDbUnitsPerMicron])}]
foreach name {u_bank2 u_bank3} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $step}]
  $inst setPlacementStatus $status
}
write_db $::env(BAD_ODB)
