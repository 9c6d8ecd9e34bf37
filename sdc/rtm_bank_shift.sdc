# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable held in shift mode
set_case_analysis 1 [get_ports scan_en]

# derates: 5% on cells and nets, 10% on the srams, whose liberty is typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# boundary electrical
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
set_load 2 [all_outputs]

# ports at 40% and 60% of the shift period, as in functional mode
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 $inputs
set_output_delay {*}$outside -max 6000 [all_outputs]
# minimum delays as in functional mode, since shift uses the same tree
source sdc/rtm_bank_boundary.tcl
lassign [rtm_bank_minimum_delays [rtm_hold_corner]] input_min output_min
set_input_delay {*}$outside -min $input_min $inputs
set_output_delay {*}$outside -min $output_min [all_outputs]
