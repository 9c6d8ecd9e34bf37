source flow/open.tcl
read_db $out/pdn.odb
read_sdc $sdc_func
source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer

# port buffers
# each is held at its pin through global placement, or the placer pulls it to its loads and
# the port's own driver is left with the long wire
buffer_ports
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(input|output)[0-9]+$} [$buffer getName]]} {
    continue
  }
  set master [$buffer getMaster]
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  lappend port_buffers $buffer
}

# global placement, timing driven
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
foreach buffer $port_buffers {
  $buffer setPlacementStatus PLACED
}

# scan chains by location
source flow/scan_stitch.tcl

# the scan ports' exceptions follow the lockup latches, which exist only from here on
read_sdc $sdc_func

# electrical repair and setup repair on estimated wires
estimate_parasitics -placement
repair_design

# scan enable tree from small buffers. repair skips a net held by case analysis, so scan_en is
# released while it is buffered. with every buffer free, run 52's bank got 315 buffers on it,
# mostly BUFx16f, 96.8 um2 or 0.57 points of utilization, for a net that each mode holds constant
set large_buffers [get_lib_cells {*/BUFx8_* */BUFx10_* */BUFx12_* */BUFx12f_* */BUFx16f_* */BUFx24_*}]
set_dont_use $large_buffers
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
unset_dont_use $large_buffers
set_dont_use $dont_use
repair_timing -setup -setup_margin 10 -skip_pin_swap

# legal placement, then a second setup repair on the legal wires
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -skip_pin_swap
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
set reports $out/place
file mkdir $reports
report_worst_slack -max > $reports/wns.rpt
report_tns >> $reports/wns.rpt
report_worst_slack -min >> $reports/wns.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt
tee -quiet -file $reports/cells.rpt {report_cell_usage -verbose}
check_setup -verbose > $reports/check_setup.rpt

write_db $out/placed.odb
write_verilog $out/placed.v
