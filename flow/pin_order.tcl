read_db $::env(OUT)/final.odb
set block [ord::get_db_block]
set design [$block getName]
set scale [$block getDefUnits]
set die [$block getDieArea]

proc um {value} {
  global scale
  return [format %.3f [expr {double($value) / $scale}]]
}

# signal pin shapes by the die edge that they touch
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
      } else {
        error "pin_order: $name has a shape off the die edge"
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set along [expr {$side in {north south} ? $x : $y}]
      lappend rows [list $side $along $name [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] [um $x] [um $y]]
      incr shapes
    }
  }
  if {!$shapes} {
    error "pin_order: $name has no pin shape"
  }
}

# north and south edges from west to east, east and west edges from south to north
set reports $::env(HANDOFF)/reports
file mkdir $reports
set table [open $reports/pin_order_$design.tsv w]
puts $table "side\torder\tpin\tdirection\tlayer\tx_um\ty_um"
foreach side {north east south west} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $side]] {
    lassign $row side along name direction layer x y
    incr order
    puts $table [join [list $side $order $name $direction $layer $x $y] \t]
  }
  puts "pin_order: $design $side $order"
}
close $table
