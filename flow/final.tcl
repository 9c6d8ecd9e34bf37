source flow/open.tcl
read_db $out/eco.odb
set block [ord::get_db_block]

# filler after routing, decaps left out so that no new shape meets a wire
filler_placement $fill_cells
global_connect

# global_connect leaves dont_touch cells alone, such as the top's placed clock trunk, so their
# supply pins are tied here (670 of them were on no net in run 44)
foreach inst [$block getInsts] {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {[$iterm getNet] eq "NULL" && ($type eq "POWER" || $type eq "GROUND")} {
      $iterm connect [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
    }
  }
  $inst setDoNotTouch $held
}
check_placement -verbose

# databases before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/final.spef

# timing on extracted parasitics, one corner. extraction alone loads nothing into the timer, so
# the written parasitics are read, ahead of the constraints, whose port delays take the
# neighbours' offset from the clock arrivals as they are read. without them run 60's reports
# timed bare cells: -95.2 and -147.8 ps of setup and hold at the top, -47.7 ps of hold in the bank
read_spef $out/final.spef
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set reports $out/final
file mkdir $reports
report_worst_slack -max > $reports/wns.rpt
report_tns >> $reports/wns.rpt
report_worst_slack -min >> $reports/wns.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt
tee -quiet -file $reports/cells.rpt {report_cell_usage -verbose}
