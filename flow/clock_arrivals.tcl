# late arrival of the rising clock edge at a register's clock pin, in ps
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

proc arrival_summary {pins} {
  sta::worst_slack_cmd max
  set values {}
  foreach pin $pins {
    set value [clock_arrival $pin]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    error "no clock arrival found on [llength $pins] pins"
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
