source flow/open.tcl
set_thread_count 4
set design $::env(DESIGN)
set mode $::env(MODE)
read_db $out/final.odb
read_spef $out/final.spef

# port delays as the constraints set them, kept for the port table. the constraints' own source
# file wraps the input delay command again, so the names here are whole
set port_delays {}
proc ::sta::note_port_delay {pin clock min_max delay} {
  set name [get_full_name $pin]
  set clock_name [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
  set sides [expr {$min_max eq "max" || $min_max eq "min" ? $min_max : {min max}}]
  foreach side $sides {
    dict set ::port_delays $name clock $clock_name
    dict set ::port_delays $name $side [time_sta_ui $delay]
  }
}
foreach command {set_input_delay_cmd set_output_delay_cmd} {
  rename ::sta::$command ::sta::${command}_sdc
  proc ::sta::$command {pin rf clock clock_edge reference source network min_max add delay} [format {
    ::sta::note_port_delay $pin $clock $min_max $delay
    ::sta::%s_sdc $pin $rf $clock $clock_edge $reference $source $network $min_max $add $delay
  } $command]
}
set ::clock_tree_built 1
read_sdc sdc/${design}_$mode.sdc
set_propagated_clock [all_clocks]

# worst paths of each path group
set reports $::env(HANDOFF)/reports
file mkdir $reports
set report $reports/timing_${design}_${mode}_$corner.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 >> $report
}

# every port against its budget: the delay outside that the constraints give it, and the worst
# setup and hold slack of the paths that start or end at it
proc port_slack {port direction side} {
  set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $from_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return -
  }
  return [format %.1f $worst]
}
proc delay_of {name side} {
  if {![dict exists $::port_delays $name $side]} {
    return -
  }
  return [format %.1f [dict get $::port_delays $name $side]]
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set names {}
foreach port [concat [all_inputs] [all_outputs]] {
  lappend names [get_full_name $port]
}
set table [open $reports/ports_${design}_${mode}_$corner.tsv w]
puts $table "port\tdirection\tclock\tdelay_max_ps\tdelay_min_ps\tsetup_slack_ps\thold_slack_ps"
foreach name [lsort -dictionary $names] {
  if {$name in $clock_ports} continue
  set port [get_ports $name]
  set direction [get_property $port direction]
  set clock -
  if {[dict exists $port_delays $name clock]} {
    set clock [dict get $port_delays $name clock]
  }
  puts $table [join [list $name $direction $clock [delay_of $name max] [delay_of $name min] \
    [port_slack $port $direction max] [port_slack $port $direction min]] \t]
}
close $table
