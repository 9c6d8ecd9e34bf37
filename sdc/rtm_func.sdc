# core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb clock
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# scan held off in functional mode
set_case_analysis 0 [get_ports scan_en]

# derates: 5% on cells and nets, 10% on the srams, whose liberty is typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_128x64}]

# boundary electrical
# a plain BUFx2 and 4 fF stand for the neighbouring unit's output flop, or the clock tap,
# and a short wire to its input
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# every budget on clk counts from the neighbours' clock, 595 ps at SS, which the reference
# register of at_mean_arrival precedes; sdc/rtm_neighbour_clock.tcl gives the offsets. input
# minimum delays stay 0, since the neighbours' early arrival lies after the reference's
source sdc/rtm_neighbour_clock.tcl
set neighbours [rtm_neighbour_offsets $core]

# pipe requests, returns and spill
rtm_port_budget $core $neighbours [get_ports {pipe* spill_*}] 330

# l1
rtm_port_budget $core $neighbours [get_ports l1_*] 420

# mmu
rtm_port_budget $core $neighbours [get_ports mmu_*] 470

# fault resolution
rtm_port_budget $core $neighbours [get_ports fault_*] 515

# scan ports, timed in shift mode
# chain 20 shifts on pclk and every other chain on clk, so each scan port is timed against the
# clock of its own chain and no scan path crosses between the clocks
set core_scan_in [get_ports scan_in* -filter {full_name != scan_in[20]}]
set core_scan_out [get_ports scan_out* -filter {full_name != scan_out[20]}]
rtm_port_budget $core $neighbours [concat $core_scan_in $core_scan_out] 330
set_input_delay {*}$apb -max 330 [get_ports {scan_in[20]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$apb -max 330 [get_ports {scan_out[20]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[20]}]

# the chains exist from placement on, so these exceptions follow the lockup latches
if {[llength [get_cells -quiet scan_lockup_*]] > 0} {
  # the bank chains leave through lockup latches that open on the falling edge, and the chip
  # reads scan_out only in shift mode, with scan_en high
  set_false_path -to [get_ports scan_out*]
  # with scan_en held low no flop takes its SI pin, which the equivalence check proves
  set_false_path -from [get_ports scan_in*]
}

# apb
set_input_delay {*}$apb -max 2500 [get_ports apb_* -filter "direction == input"]
set_input_delay {*}$apb -min 0 [get_ports apb_* -filter "direction == input"]
set_output_delay {*}$apb -max 2500 [get_ports apb_* -filter "direction == output"]
set_output_delay {*}$apb -min 0 [get_ports apb_* -filter "direction == output"]

# resets
# both may assert asynchronously and pass two synchronizer flops, so only a bound of one
# period of their own clock is kept, and no hold check
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# clk and pclk crossings
# every crossing is a two-flop synchronizer, a request or acknowledge toggle through one, or
# data held stable until its toggle has been synchronized; a bound of one core period keeps
# the data ahead of its toggle, and hold does not apply between asynchronous clocks
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
