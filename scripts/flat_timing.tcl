source flow/asap7.tcl
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out
sta::set_thread_count 4
set start [clock seconds]
proc progress {step} {
  puts "$step done at [expr {[clock seconds] - $::start}] s"
}

# libraries
# the kit's liberty has harmless timing groups on output pins
sta::suppress_msg 1212
# clk and pclk are asynchronous and share no period
sta::suppress_msg 1010
foreach lib [list {*}[corner_libs $corner] {*}$ram_libs] {
  read_liberty $lib
}

# netlists, the bank flat in every copy
# tap cells have no liberty and stay black boxes
sta::suppress_msg 198
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rtm
set banks {}
foreach cell [get_cells * -filter "ref_name == rtm_bank"] {
  lappend banks [get_full_name $cell]
}
set banks [lsort $banks]
progress link

# parasitics, each bank copy under its own instance
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  foreach bank $banks {
    read_spef -path $bank $::env(BANK_SPEF)
  }
  report_parasitic_annotation -report_unannotated > $out/parasitics.rpt
  progress parasitics
}

# drivers left without parasitics, other than those of nets with no load
proc unannotated_drivers {report} {
  set count 0
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[regexp {^Found (\d+) partially} $line -> partial]} {
      incr count $partial
      break
    }
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      incr count
      continue
    }
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    if {[$edges has_next]} {
      incr count
    }
    $edges finish
  }
  close $stream
  return $count
}

# constraints on the built tree
# the sdc measures its port budgets from the propagated arrival at every register
set ::clock_tree_built 1
read_sdc sdc/rtm_func.sdc
set_propagated_clock [all_clocks]
if {$::env(EXTRA_SDC) ne ""} {
  read_sdc $::env(EXTRA_SDC)
}
progress constraints

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc level_of {name} {
  global banks
  set head [lindex [split $name /] 0]
  if {$head in $banks} {
    return $head
  }
  return top
}

# design slack
set figures {}
foreach {side check} {max setup min hold} {
  dict set figures $check all [list [ps [sta::worst_slack_cmd $side]] [ps [sta::total_negative_slack_cmd $side]]]
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/${check}_all.rpt
}

progress "design slack"

# slack of paths that start or end in each bank copy
set bank_registers {}
foreach cell [all_registers -cells] {
  dict lappend bank_registers [level_of [get_full_name $cell]] $cell
}

# worst slack at every endpoint of a path that starts or ends in the bank
# path ends live only until the next search, so their figures are copied at once
proc bank_slacks {registers side count slack_max} {
  set worst {}
  foreach direction {-from -to} {
    foreach end [find_timing_paths $direction $registers -path_delay $side -group_path_count $count \
                   -endpoint_path_count 1 -slack_max $slack_max] {
      set pin [get_full_name [[$end vertex] pin]]
      set slack [sta::time_sta_ui [$end slack]]
      if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
        dict set worst $pin $slack
      }
    }
  }
  return [dict values $worst]
}

foreach bank $banks {
  set registers [dict get $bank_registers $bank]
  foreach {side check} {max setup min hold} {
    set total 0.0
    set slacks [bank_slacks $registers $side 1000000 0]
    foreach slack $slacks {
      set total [expr {$total + $slack}]
    }
    if {![llength $slacks]} {
      set slacks [bank_slacks $registers $side 1 1e30]
    }
    set worst ""
    if {[llength $slacks]} {
      set worst [format %.1f [tcl::mathfunc::min {*}$slacks]]
    }
    dict set figures $check $bank [list $worst [format %.1f $total]]
    set report $out/${check}_$bank.rpt
    report_checks -from $registers -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
      -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
    report_checks -to $registers -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
      -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  }
}

progress "bank slack"

# clock arrivals of the rising source edge, early and late
proc arrivals {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {![dict exists $found $side] || ($side eq "min" ? $time < [dict get $found $side] : $time > [dict get $found $side])} {
          dict set found $side $time
        }
      }
      $paths finish
    }
  }
  if {[dict size $found] != 2} {
    return {}
  }
  return [list [dict get $found min] [dict get $found max]]
}

proc clock_driver {pin} {
  set vertex [lindex [$pin vertices] 0]
  set driver ""
  set edges [$vertex in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[sta::is_clock [$edge from_pin]]} {
      set driver [$edge from_pin]
      break
    }
  }
  $edges finish
  return $driver
}

# clock sinks
# a clock gate drives the clock on, so it is part of the tree and no sink
proc sink_kind {pin} {
  if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
    return sram
  }
  set kind flop
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} continue
    if {[sta::is_clock [$edge to_pin]]} {
      set kind gate
    } elseif {[$edge role] eq "Latch En to Q"} {
      set kind latch
    }
  }
  $edges finish
  return $kind
}

sta::worst_slack_cmd max
set sink_file [open $out/sinks.tsv w]
puts $sink_file "sink\tcell\tlevel\tclock\tkind\tearly_ps\tlate_ps"
set sinks {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set kind [sink_kind $pin]
  if {$kind eq "gate"} continue
  set name [get_full_name $pin]
  set cell [get_property [$pin instance] ref_name]
  set timed 0
  foreach clock {clk pclk} {
    set times [arrivals $pin $clock]
    if {$times eq ""} continue
    set timed 1
    lassign $times early late
    puts $sink_file [format "%s\t%s\t%s\t%s\t%s\t%.1f\t%.1f" $name $cell [level_of $name] $clock $kind $early $late]
    if {$clock eq "clk" && $kind ne "latch"} {
      dict set sinks $pin [list $early $late]
    }
  }
  if {!$timed} {
    puts $sink_file "$name\t$cell\t[level_of $name]\t-\t$kind\t-\t-"
    incr unclocked
  }
}
close $sink_file
progress sinks

# spine time at each bank port, against the partition budgets of the bank's constraints (input
# delay 40% and output delay 60% of the period after the mean clock arrival at the bank's
# registers). for an input, the time used is the latest data arrival at the first cells inside the
# bank copy less the mean late clock arrival at its flops; for an output, it is that mean arrival
# plus the period, less the setup uncertainty, less the required time at the driver inside the
# bank. the wire inside the bank, between the pin and that cell, is counted to the spine
# the minimum delays are judged the same way from the mean early arrival, at this corner's
# figures: an input's data may change at most the negated input minimum delay before it (9 ps at
# FF), and an output must be held at most the negated output minimum delay after it (46.4 ps at
# FF), the hold uncertainty aside. a port with no timed path on either side fails, unless a tie cell drives it
set budget_file [open $out/port_budgets.tsv w]
puts $budget_file "bank\tport\tdirection\tbudget_ps\tused_ps\tslack_ps\tmin_budget_ps\tmin_used_ps"
set period 943.0
set setup_uncertainty 30.0
set hold_uncertainty 8.0
set budgets [dict create input [expr {0.40 * $period}] output [expr {0.60 * $period}]]
# the rebudgeted bank inputs and the minimum delays, as in sdc/rtm_bank_func.sdc
set port_budgets [dict create fill_data [expr {0.45 * $period}] req_tag [expr {0.42 * $period}] \
  rst_n [expr {0.42 * $period}]]
source sdc/rtm_bank_boundary.tcl
lassign [rtm_bank_minimum_delays $corner] input_min output_min
set min_budgets [dict create input [expr {-$input_min}] output [expr {-$output_min}]]
proc port_budget {port direction} {
  global budgets port_budgets
  regsub {\[\d+\]$} $port {} bus
  if {$direction eq "input" && [dict exists $port_budgets $bus]} {
    return [dict get $port_budgets $bus]
  }
  return [dict get $budgets $direction]
}
# a port that a tie cell drives, inside the bank for an output and in the spine for an input,
# carries a constant and needs no path
proc tied {name direction} {
  foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $name]] {
    if {[get_property $leaf is_hierarchical]} continue
    if {$direction eq "output"} {
      if {[get_property $leaf direction] ne "output"} continue
      set driver $leaf
    } else {
      if {[get_property $leaf direction] ne "input"} continue
      set edges [[lindex [$leaf vertices] 0] in_edge_iterator]
      set driver ""
      if {[$edges has_next]} {
        set driver [[$edges next] from_pin]
      }
      $edges finish
      if {$driver eq ""} continue
    }
    return [string match TIE* [get_property [$driver instance] ref_name]]
  }
  return 0
}
set port_use {}
set port_min_use {}
set tied_ports {}
set untimed_ports 0
set untimed_first ""
set budget_spare ""
set budget_worst ""
set min_budget_spare ""
set min_budget_worst ""
sta::find_requireds
foreach bank $banks {
  set late_total 0.0
  set early_total 0.0
  set count 0
  dict for {pin times} $sinks {
    if {[level_of [get_full_name $pin]] eq $bank && [sink_kind $pin] eq "flop"} {
      set early_total [expr {$early_total + [lindex $times 0]}]
      set late_total [expr {$late_total + [lindex $times 1]}]
      incr count
    }
  }
  if {!$count} continue
  set mean [expr {$late_total / $count}]
  set early_mean [expr {$early_total / $count}]
  foreach pin [get_pins $bank/*] {
    set port [string range [get_full_name $pin] [string length $bank/] end]
    if {$port eq "clk" || [string match scan_* $port]} continue
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    set used ""
    set min_used ""
    set port_slack ""
    foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $bank/$port]] {
      if {[get_property $leaf is_hierarchical]} continue
      if {[get_property $leaf direction] ne [expr {$direction eq "input" ? "input" : "output"}]} continue
      set vertex [lindex [$leaf vertices] 0]
      if {$direction eq "input"} {
        set path [sta::vertex_worst_arrival_path $vertex max]
        if {$path eq "NULL" || $path eq ""} continue
        set time [expr {[sta::time_sta_ui [$path arrival]] - $mean}]
        set slack ""
        set path [sta::vertex_worst_slack_path $vertex max]
        if {$path ne "NULL" && $path ne ""} {
          set slack [sta::time_sta_ui [$path slack]]
        }
        set min_time ""
        set path [sta::vertex_worst_arrival_path $vertex min]
        if {$path ne "NULL" && $path ne ""} {
          set min_time [expr {$early_mean - [sta::time_sta_ui [$path arrival]]}]
        }
      } else {
        set path [sta::vertex_worst_slack_path $vertex max]
        if {$path eq "NULL" || $path eq ""} continue
        set slack [sta::time_sta_ui [$path slack]]
        if {abs($slack) > 1e6} continue
        set required [expr {[sta::time_sta_ui [$path arrival]] + $slack}]
        set time [expr {$mean + $period - $setup_uncertainty - $required}]
        set min_time ""
        set path [sta::vertex_worst_slack_path $vertex min]
        if {$path ne "NULL" && $path ne ""} {
          set min_slack [sta::time_sta_ui [$path slack]]
          if {abs($min_slack) < 1e6} {
            set min_required [expr {[sta::time_sta_ui [$path arrival]] - $min_slack}]
            set min_time [expr {$min_required - $hold_uncertainty - $early_mean}]
          }
        }
      }
      if {$used eq "" || $time > $used} {
        set used $time
      }
      if {$min_time ne "" && ($min_used eq "" || $min_time > $min_used)} {
        set min_used $min_time
      }
      if {$slack ne "" && abs($slack) < 1e6 && ($port_slack eq "" || $slack < $port_slack)} {
        set port_slack $slack
      }
    }
    set budget [port_budget $port $direction]
    set min_budget [dict get $min_budgets $direction]
    if {($used eq "" || $min_used eq "") && [tied $bank/$port $direction]} {
      lappend tied_ports $bank/$port
    } elseif {$used eq "" || $min_used eq ""} {
      incr untimed_ports
      if {$untimed_first eq ""} {
        set untimed_first $bank/$port
      }
    }
    puts $budget_file [format "%s\t%s\t%s\t%.1f\t%s\t%s\t%.1f\t%s" $bank $port $direction $budget \
      [expr {$used eq "" ? "-" : [format %.1f $used]}] \
      [expr {$port_slack eq "" ? "-" : [format %.1f $port_slack]}] $min_budget \
      [expr {$min_used eq "" ? "-" : [format %.1f $min_used]}]]
    regsub {\[\d+\]$} $port {} bus
    set key [list $bus $direction]
    if {$used ne ""} {
      if {![dict exists $port_use $key] || $used > [lindex [dict get $port_use $key] 0]} {
        dict set port_use $key [list $used $bank/$port]
      }
      if {$budget_spare eq "" || $budget - $used < $budget_spare} {
        set budget_spare [expr {$budget - $used}]
        set budget_worst $bank/$port
      }
    }
    if {$min_used ne ""} {
      if {![dict exists $port_min_use $key] || $min_used > [lindex [dict get $port_min_use $key] 0]} {
        dict set port_min_use $key [list $min_used $bank/$port]
      }
      if {$min_budget_spare eq "" || $min_budget - $min_used < $min_budget_spare} {
        set min_budget_spare [expr {$min_budget - $min_used}]
        set min_budget_worst $bank/$port
      }
    }
  }
}
close $budget_file
set budget_summary [open $out/port_budgets.txt w]
puts $budget_summary "spine time used at each bank port bus, worst bit of the four copies, ps at corner $corner"
puts $budget_summary "budget: the bank's constraints; used: see scripts/flat_timing.tcl; ports without a timed path: $untimed_ports; tied: [llength $tied_ports]"
puts $budget_summary [format "min: the time before the bank's mean early arrival that an input may change (%.1f ps) or after it that an output must hold (%.1f ps)" [dict get $min_budgets input] [dict get $min_budgets output]]
puts $budget_summary [format "%-24s %-7s %8s %8s %8s %8s %8s %8s  %s" bus dir budget used spare min min_used min_spare worst]
foreach key [lsort [dict keys $port_use]] {
  lassign $key bus direction
  lassign [dict get $port_use $key] used worst
  set budget [port_budget $bus $direction]
  set min_budget [dict get $min_budgets $direction]
  set min_used -
  set min_spare -
  if {[dict exists $port_min_use $key]} {
    set min_used [format %.1f [lindex [dict get $port_min_use $key] 0]]
    set min_spare [format %.1f [expr {$min_budget - $min_used}]]
  }
  puts $budget_summary [format "%-24s %-7s %8.1f %8.1f %8.1f %8.1f %8s %8s  %s" $bus $direction $budget $used \
    [expr {$budget - $used}] $min_budget $min_used $min_spare $worst]
}
close $budget_summary
progress "port budgets"

# insertion at each level
set insertion {}
dict for {pin times} $sinks {
  set late [lindex $times 1]
  foreach scope [list all [level_of [get_full_name $pin]]] {
    if {![dict exists $insertion $scope]} {
      dict set insertion $scope [list $late $pin $late $pin]
    }
    lassign [dict get $insertion $scope] low low_pin high high_pin
    if {$late < $low} {
      set low $late
      set low_pin $pin
    }
    if {$late > $high} {
      set high $late
      set high_pin $pin
    }
    dict set insertion $scope [list $low $low_pin $high $high_pin]
  }
}

# clock tree from every sink up to the port
set children {}
set depth {}
dict for {pin times} $sinks {
  set chain {}
  set node $pin
  while {![dict exists $depth $node]} {
    lappend chain $node
    set driver [clock_driver $node]
    if {$driver eq ""} {
      dict set depth $node 0
      set chain [lrange $chain 0 end-1]
      break
    }
    dict lappend children $driver $node
    set node $driver
  }
  set level [dict get $depth $node]
  foreach node [lreverse $chain] {
    incr level
    dict set depth $node $level
  }
}

# skew after common-path credit
# a pair of sinks is charged the late arrival of one less the early arrival of the other,
# less the late-early difference at the pin where their paths divide
set spread {}
set skew {0.0 {} {} {}}
set order {}
dict for {node level} $depth {
  lappend order [list $level $node]
}
foreach item [lsort -integer -decreasing -index 0 $order] {
  set node [lindex $item 1]
  if {[dict exists $sinks $node]} {
    lassign [dict get $sinks $node] early late
    dict set spread $node [list $late $node $early $node]
    continue
  }
  if {![dict exists $children $node]} continue
  set branches {}
  foreach child [dict get $children $node] {
    if {[dict exists $spread $child]} {
      lappend branches [dict get $spread $child]
    }
  }
  if {![llength $branches]} continue
  set high [lindex [lsort -real -decreasing -index 0 $branches] 0]
  set lows [lsort -real -index 2 $branches]
  dict set spread $node [list {*}[lrange $high 0 1] {*}[lrange [lindex $lows 0] 2 3]]
  if {[llength $branches] < 2} continue
  set credit 0.0
  set times [arrivals $node clk]
  if {$times ne ""} {
    set credit [expr {[lindex $times 1] - [lindex $times 0]}]
  }
  foreach branch $branches {
    set other [lindex $lows 0]
    if {$other eq $branch} {
      set other [lindex $lows 1]
    }
    set value [expr {[lindex $branch 0] - [lindex $other 2] - $credit}]
    if {$value > [lindex $skew 0]} {
      set skew [list $value [lindex $branch 1] [lindex $other 3] $node]
    }
  }
}

progress skew

# summary
set result PASS
set lines {}
proc judge {item scope value limit sense {note ""}} {
  global lines result
  set verdict PASS
  if {$value eq "" || ($sense eq ">=" ? $value < $limit : $value > $limit)} {
    set verdict FAIL
    set result FAIL
  }
  lappend lines [format "%-14s %-8s %9s %4s %-5s %s %s" $item $scope $value $sense $limit $verdict $note]
}
proc record {item scope value note} {
  global lines
  lappend lines [format "%-14s %-8s %9.1f %4s %-5s %s %s" $item $scope $value "" "" "" $note]
}
proc name_of {pin} {
  if {$pin eq ""} {
    return -
  }
  return [get_full_name $pin]
}

foreach check {setup hold} {
  foreach scope [list all {*}$banks] {
    lassign [dict get $figures $check $scope] worst total
    judge ${check}_wns $scope $worst 0 >=
    judge ${check}_tns $scope $total 0 >=
  }
}
foreach scope [list all top {*}$banks] {
  if {![dict exists $insertion $scope]} {
    judge insertion_max $scope "" 595 <= "no sink"
    continue
  }
  lassign [dict get $insertion $scope] low low_pin high high_pin
  judge insertion_max $scope [format %.1f $high] 595 <= [name_of $high_pin]
  record insertion_min $scope $low [name_of $low_pin]
}
set port_drive 0.0
set edges [[lindex [[sta::find_pin clk] vertices] 0] out_edge_iterator]
while {[$edges has_next]} {
  set times [arrivals [[$edges next] to_pin] clk]
  if {$times ne ""} {
    set port_drive [expr {max($port_drive, [lindex $times 1])}]
  }
}
$edges finish
record port_drive clk $port_drive "sdc driving cell and port wire, part of every insertion"
lassign $skew value late_pin early_pin divide
judge skew all [format %.1f $value] 100 <= "late [name_of $late_pin] early [name_of $early_pin] from [name_of $divide]"
if {[dict exists $insertion all]} {
  lassign [dict get $insertion all] low low_pin high high_pin
  record late_spread all [expr {$high - $low}] "without common-path credit"
}
judge budget_max banks [expr {$budget_spare eq "" ? "" : [format %.1f $budget_spare]}] 0 >= \
  "spare of the bank port nearest its maximum delay: $budget_worst"
judge budget_min banks [expr {$min_budget_spare eq "" ? "" : [format %.1f $min_budget_spare]}] 0 >= \
  "spare of the bank port nearest its minimum delay: $min_budget_worst"
lappend lines [format "%-14s %-8s %9d %4s %-5s %s %s" tied_ports banks [llength $tied_ports] "" "" "" \
  "bank ports driven by a tie cell, without a path: [expr {[llength $tied_ports] ? [join $tied_ports] : "-"}]"]
judge untimed_ports banks $untimed_ports 0 <= "bank ports without a timed path on either side, first [expr {$untimed_first eq "" ? "-" : $untimed_first}]"
judge sinks clk [dict size $sinks] 1 >= "flops and srams on clk"
judge unclocked all $unclocked 0 <= "register clock pins without an arrival"
if {$::env(TOP_SPEF) eq ""} {
  judge parasitics none "" 0 >= "estimate only, no spef read"
} else {
  judge unannotated all [unannotated_drivers $out/parasitics.rpt] 0 <= "loaded drivers without parasitics"
}

set summary [open $out/summary.txt w]
puts $summary "corner $corner"
puts $summary "netlists $::env(BANK_NETLIST) $::env(TOP_NETLIST)"
puts $summary "parasitics [expr {$::env(TOP_SPEF) eq "" ? "none" : "$::env(TOP_SPEF), $::env(BANK_SPEF) on $banks"}]"
puts $summary "extra constraints [expr {$::env(EXTRA_SDC) eq "" ? "none" : $::env(EXTRA_SDC)}]"
puts $summary "times in ps, insertion is the late arrival of the clk rising edge with the sdc's derates"
puts $summary ""
puts $summary [join $lines \n]
puts $summary ""
puts $summary "result $result"
close $summary
puts "flat timing $corner $result"
