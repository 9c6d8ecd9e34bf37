#!/usr/bin/env tclsh
if {[llength $argv] != 3} {
  puts stderr "usage: flat_reports.tcl FLAT_CORNER_DIR REPORTS_DIR CORNER"
  exit 2
}
lassign $argv flat reports corner

proc fail {message} {
  puts stderr "flat_reports: $message"
  exit 1
}

# rows of a tab-separated file with exactly the expected header
proc read_table {path header} {
  if {![file readable $path]} {
    fail "$path is missing"
  }
  set stream [open $path]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  if {[lindex $lines 0] ne [join $header \t]} {
    fail "$path starts with '[lindex $lines 0]', not '[join $header \t]'"
  }
  set rows {}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set row [split $line \t]
    if {[llength $row] != [llength $header]} {
      fail "$path line $number has [llength $row] fields, not [llength $header]"
    }
    lappend rows $row
  }
  if {![llength $rows]} {
    fail "$path has no rows"
  }
  return $rows
}

proc check_time {path value} {
  if {$value ne "-" && ![string is double -strict $value]} {
    fail "$path holds '$value' where a time or '-' belongs"
  }
}

file mkdir $reports

# partition budgets: each bank port with its use and slack in every placed copy
set path $flat/port_budgets.tsv
set banks {}
set ports {}
foreach row [read_table $path {bank port direction budget_ps used_ps slack_ps min_budget_ps min_used_ps}] {
  lassign $row bank port direction budget used slack min_budget min_used
  if {$direction ni {input output}} {
    fail "$path gives $port the direction '$direction'"
  }
  if {![string is double -strict $budget]} {
    fail "$path gives $port no budget"
  }
  check_time $path $used
  check_time $path $slack
  check_time $path $min_used
  if {![string is double -strict $min_budget]} {
    fail "$path gives $port no minimum budget"
  }
  if {$bank ni $banks} {
    lappend banks $bank
  }
  if {![dict exists $ports $port]} {
    dict set ports $port [list $direction $budget $min_budget]
  } elseif {[dict get $ports $port] ne [list $direction $budget $min_budget]} {
    fail "$path gives $port different budgets in different copies"
  }
  dict set use $port $bank [list $used $slack $min_used]
}
set banks [lsort $banks]
set header {port direction budget_ps}
foreach bank $banks {
  lappend header used_$bank
}
lappend header spare_ps
foreach bank $banks {
  lappend header slack_$bank
}
lappend header min_budget_ps
foreach bank $banks {
  lappend header min_used_$bank
}
lappend header min_spare_ps
set table [open $reports/partition_budgets_$corner.tsv w]
puts $table [join $header \t]
dict for {port figures} $ports {
  lassign $figures direction budget min_budget
  set used_row {}
  set slack_row {}
  set min_row {}
  set worst ""
  set min_worst ""
  foreach bank $banks {
    if {![dict exists $use $port $bank]} {
      fail "$path has no row for $port in $bank"
    }
    lassign [dict get $use $port $bank] used slack min_used
    lappend used_row $used
    lappend slack_row $slack
    lappend min_row $min_used
    if {$used ne "-" && ($worst eq "" || $used > $worst)} {
      set worst $used
    }
    if {$min_used ne "-" && ($min_worst eq "" || $min_used > $min_worst)} {
      set min_worst $min_used
    }
  }
  set spare [expr {$worst eq "" ? "-" : [format %.1f [expr {$budget - $worst}]]}]
  set min_spare [expr {$min_worst eq "" ? "-" : [format %.1f [expr {$min_budget - $min_worst}]]}]
  puts $table [join [list $port $direction $budget {*}$used_row $spare {*}$slack_row $min_budget {*}$min_row $min_spare] \t]
}
close $table

# clock sinks: insertion is the late arrival, and a sink's skew is the widest late-early pair that
# it is part of among the flops and srams of its clock, without common-path credit
set path $flat/sinks.tsv
set sinks [read_table $path {sink cell level clock kind early_ps late_ps}]
set bounds {}
foreach row $sinks {
  lassign $row sink cell level clock kind early late
  if {$kind ni {flop sram latch}} {
    fail "$path gives $sink the kind '$kind'"
  }
  check_time $path $early
  check_time $path $late
  if {$clock eq "-" || $kind eq "latch"} continue
  if {![dict exists $bounds $clock]} {
    dict set bounds $clock [list $early $late 0 0.0]
  }
  lassign [dict get $bounds $clock] low high count total
  dict set bounds $clock [list [expr {min($low, $early)}] [expr {max($high, $late)}] [incr count] \
    [expr {$total + ($early + $late) / 2.0}]]
}
set table [open $reports/clock_sinks_$corner.tsv w]
puts $table [join {sink cell level clock kind early_ps insertion_ps skew_ps} \t]
foreach row $sinks {
  lassign $row sink cell level clock kind early late
  set skew -
  if {$clock ne "-" && $kind ne "latch"} {
    lassign [dict get $bounds $clock] low high
    set skew [format %.1f [expr {max($late - $low, $high - $early)}]]
  }
  puts $table [join [list $sink $cell $level $clock $kind $early $late $skew] \t]
}
close $table

# the flat summary, and the figures that the block presents at its clock ports
set path $flat/summary.txt
if {![file readable $path]} {
  fail "$path is missing"
}
set stream [open $path]
set summary [read $stream]
close $stream
if {![regexp -line {^result (PASS|FAIL)$} $summary]} {
  fail "$path has no result line"
}
foreach item {insertion_max skew} {
  if {![regexp -line "^$item +all +-?\[0-9.\]+ " $summary]} {
    fail "$path has no $item figure"
  }
}
set table [open $reports/flat_$corner.txt w]
puts -nonewline $table $summary
puts $table ""
puts $table "clock sinks at $corner, flops and srams: earliest early arrival, mean of the sinks' midway arrivals,"
puts $table "latest late arrival, in ps with the derates of the constraints"
puts $table [format "%-6s %7s %10s %10s %10s" clock sinks earliest mean latest]
dict for {clock figures} $bounds {
  lassign $figures low high count total
  puts $table [format "%-6s %7d %10.1f %10.1f %10.1f" $clock $count $low [expr {$total / $count}] $high]
}
close $table
puts "flat_reports: $corner, [dict size $ports] bank ports in [llength $banks] copies, [llength $sinks] clock sinks"
