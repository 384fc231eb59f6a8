# Cianjur-PF C0 at-speed capture constraints, with the periods and budgets of the C0 budget file read first.
# The tester loads the chains at the shift rate, then gives a launch and a capture pulse of clk one core period apart.

# Define the clocks
create_clock -name clk -period $c0_core_period [get_ports clk]
create_clock -name reg_clk -period $c0_register_period [get_ports reg_clk]
set_clock_uncertainty -setup $c0_setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $c0_hold_uncertainty [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Tie test_mode high, as the tester holds it through the whole pattern; it bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Tie scan_en low: the tester settles it after the last shift and before the launch pulse,
# so the launch and capture edges see functional data and functional clock gate enables.
set_case_analysis 0 [get_ports scan_en]

# Hold both resets inactive: an at-speed pattern tests the datapath between launch and capture, and the tester
# keeps rst_n and reg_rst_n high from the load to the unload, so no reset edge falls between the two pulses.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

# Model the neighbouring partitions
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros twice as much, because their views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Time the retire stream
set retire [get_ports {ret0_* ret1_*}]
set_input_delay {*}$core -max $c0_retire_input $retire
set_input_delay {*}$core -min 0 $retire

# Time miss allocation and fill
set north [get_ports {miss_* fill_*}]
set_input_delay {*}$core -max $c0_north_input $north
set_input_delay {*}$core -min 0 $north

# Time the prefetch request and credit return
set_input_delay {*}$core -max $c0_credit_input [get_ports pf_credit]
set_input_delay {*}$core -min 0 [get_ports pf_credit]
set request [get_ports {pf_valid pf_vline[*]}]
set_output_delay {*}$core -max $c0_request_output $request
set_output_delay {*}$core -min 0 $request

# Time the register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -max $c0_register_input $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -max $c0_register_output $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Time the test controls to the registers of both clocks
set test [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max $c0_test_input $test
set_input_delay {*}$core -min 0 $test
set_input_delay {*}$register -max $c0_test_input -add_delay $test
set_input_delay {*}$register -min 0 -add_delay $test

# Time the core scan chains
set_input_delay {*}$core -max $c0_test_input [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $c0_test_output [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Time the register port scan chain
set_input_delay {*}$register -max $c0_test_input [get_ports scan_reg_in]
set_input_delay {*}$register -min 0 [get_ports scan_reg_in]
set_output_delay {*}$register -max $c0_test_output [get_ports scan_reg_out]
set_output_delay {*}$register -min 0 [get_ports scan_reg_out]

# Bound paths between the clocks to one core cycle without a hold check.
# Request and acknowledge pass two-flop synchronizers, and the words are held until the handshake takes them.
set_max_delay -ignore_clock_latency $c0_core_bound -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency $c0_core_bound -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
