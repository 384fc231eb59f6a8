# After detailed placement of cianjur_pf

# Join the cells added since the grid, spares and scan buffers among them, to the supplies
global_connect
source $::env(CIANJUR_ROOT)/flow/supply_check.tcl

# Report what the floorplan check and the run record read
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/3_place_paths.txt
report_checks -path_delay min -group_path_count 5 > $::env(REPORTS_DIR)/3_place_hold.txt
report_worst_slack -max > $::env(REPORTS_DIR)/3_place_wns.txt
report_tns >> $::env(REPORTS_DIR)/3_place_wns.txt
report_worst_slack -min >> $::env(REPORTS_DIR)/3_place_wns.txt
report_design_area > $::env(REPORTS_DIR)/3_place_area.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $::env(REPORTS_DIR)/3_place_setup_check.txt
write_def $::env(RESULTS_DIR)/3_place.def

# Write the placed netlist without taps, for the equivalence check
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(RESULTS_DIR)/3_place.v
