read_db $::env(ODB)
set block [ord::get_db_block]
set dump [open $::env(BOXES) w]
set die [$block getDieArea]
puts $dump "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : ([$master getType] eq "CORE_WELLTAP" ? "tap" : "cell")}]
  set box [$inst getBBox]
  puts $dump "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $dump "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $dump
