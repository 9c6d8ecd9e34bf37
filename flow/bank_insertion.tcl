# the routed bank's clock arrivals at its flops at one corner (CORNER), written for the top's
# routing ECO (flow/eco_route.tcl), which judges each bank output against the bank's minimum
# output delay from the copy's mean early arrival, as scripts/flat_timing.tcl does flat.
# one corner a session; the clock pin is driven as the top drives it (BUFx24, as flow/abstract.tcl
# measures the tree for clock.txt), with the constraints' derates kept, since flat timing applies
# the top's 0.95 and 1.05 to the bank's cells too. flops only: clock gates, latches and srams are
# left out, as flat timing leaves them out of a copy's mean
source flow/open.tcl
read_db $out/final.odb
set ::clock_tree_built 1
read_sdc $sdc_func
read_spef $out/final.spef
set_driving_cell -lib_cell BUFx24_ASAP7_75t_L -pin Y [get_ports clk]
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

proc edge_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

set early 0.0
set late 0.0
set count 0
set left 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {[string match fakeram* $cell] || [string match ICG* $cell]} {
    incr left
    continue
  }
  set low [edge_arrival $pin min]
  set high [edge_arrival $pin max]
  if {$low eq "" || $high eq ""} {
    error "bank insertion: no clock arrival at [get_full_name $pin]"
  }
  set early [expr {$early + $low}]
  set late [expr {$late + $high}]
  incr count
}
if {$count == 0} {
  error "bank insertion: no flop found"
}
set file [open $::env(INSERTION) w]
puts $file [format "early_mean_ps %.2f" [expr {$early / $count}]]
puts $file [format "late_mean_ps %.2f" [expr {$late / $count}]]
puts $file "flops $count"
puts $file "source: routed bank, extracted parasitics, corner $corner with the constraints' derates, clk driven by BUFx24; $left sram and clock-gate pins left out"
close $file
puts "bank insertion: $count flops at $corner, early mean [format %.1f [expr {$early / $count}]] ps"
