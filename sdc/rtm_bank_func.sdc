# core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan held off in functional mode
set_case_analysis 0 [get_ports scan_en]

# derates: 5% on cells and nets, 10% on the srams, whose liberty is typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# boundary electrical
# every input is driven by a spine register and every output loads one, a short wire away
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $inputs
# the timing views leave the clock driver out, because write_timing_model would add its
# delay to every arc
if {![info exists ::bank_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 2 [all_outputs]

# partition budgets
# the spine gets 40% of the period ahead of a bank input and 60% behind a bank output
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.40 * 943}] $inputs
set_output_delay {*}$outside -max [expr {0.60 * 943}] [all_outputs]

# rebudget from flat timing (run 44, SS): fill data used 393 ps of its 377 ps in the spine, and
# the request tag and reset came within 14 ps of it. scripts/flat_timing.tcl holds the same
# figures
set_input_delay {*}$outside -max [expr {0.45 * 943}] [get_ports fill_data*]
set_input_delay {*}$outside -max [expr {0.42 * 943}] [get_ports {req_tag* rst_n}]

# minimum delays at the corner where hold is checked (sdc/rtm_bank_boundary.tcl)
source sdc/rtm_bank_boundary.tcl
lassign [rtm_bank_minimum_delays [rtm_hold_corner]] input_min output_min
set_input_delay {*}$outside -min $input_min $inputs
set_output_delay {*}$outside -min $output_min [all_outputs]

# scan data is timed in shift mode only
# with scan_en held low no flop takes its SI pin, which the equivalence check proves with
# scan_en at 0, so scan_in carries no functional data
set_false_path -from [get_ports scan_in*]
