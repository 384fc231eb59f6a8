# Cianjur-PF C0 scan capture constraints, with the periods and budgets of the C0 budget file read first

# Define the clocks at the tester's rate
create_clock -name clk -period $c0_test_period [get_ports clk]
create_clock -name reg_clk -period $c0_test_period [get_ports reg_clk]
set_clock_uncertainty -setup $c0_setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $c0_hold_uncertainty [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Tie test_mode high, which bypasses the reset synchronizers and makes each reset a synchronous input.
set_case_analysis 1 [get_ports test_mode]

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

# Time the core clock ports, resets and scan chains included
set core_inputs [get_ports {ret0_* ret1_* miss_* fill_* pf_credit rst_n scan_in[*]}]
set_input_delay {*}$core -max $c0_scan_input $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {pf_valid pf_vline[*] scan_out[*]}]
set_output_delay {*}$core -max $c0_scan_output $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Time the register port clock ports, reset and scan chain included
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n scan_reg_in}]
set_input_delay {*}$register -max $c0_scan_input $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_reg_out}]
set_output_delay {*}$register -max $c0_scan_output $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Time the test controls to the registers of both clocks
set test [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max $c0_scan_input $test
set_input_delay {*}$core -min 0 $test
set_input_delay {*}$register -max $c0_scan_input -add_delay $test
set_input_delay {*}$register -min 0 -add_delay $test

# Bound paths between the clocks to one test cycle without a hold check.
# The clocks stay asynchronous, request and acknowledge pass two-flop synchronizers, and the words are held until the handshake takes them.
set_max_delay -ignore_clock_latency $c0_test_bound -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency $c0_test_bound -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
