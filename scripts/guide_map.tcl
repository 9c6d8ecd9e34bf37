# global-route guides of a database, one line a guide: layer, box in database units, for
# scripts/guide_map.py and the track-use maps in the run records; and the detoured nets, whose
# guides are longer than twice their pins' half perimeter plus 50 um (GUIDES with .detours)
#   DESIGN=rtm OUT=<dir> ODB=<db with guides> GUIDES=<tsv> openroad -exit -no_init scripts/guide_map.tcl
source flow/open.tcl
set_thread_count 1
read_db $::env(ODB)
set block [ord::get_db_block]
set count 0
set out [open $::env(GUIDES) w]
set detours [open $::env(GUIDES).detours w]
puts $detours "net\tpins\thpwl_um\tguide_um"
set nets 0
set detoured 0
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [$guide getLayer]
    if {$layer eq "NULL"} continue
    puts $out "[$layer getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    incr count
    incr length [expr {max([$box dx], [$box dy])}]
  }
  if {[llength $xs] < 2} continue
  incr nets
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set hpwl [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  set length [expr {double($length) / $dbu}]
  if {$length > 2 * $hpwl + 50} {
    incr detoured
    puts $detours [format "%s\t%d\t%.1f\t%.1f" [$net getName] [llength $xs] $hpwl $length]
  }
}
close $out
close $detours
if {$count == 0} {
  error "guide_map: no guides in $::env(ODB)"
}
puts "guide_map: $count guides, $nets nets with two pins or more, $detoured detoured"
