# Test-mode hold of cianjur_pf

# Load the built tree at both corners under the shift constraints
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(CIANJUR_SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Repair the hold that the functional constraints leave out.
# In test mode each reset is a synchronous input, so its removal check at the synchronizer must hold too.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/4_test_hold.txt
write_db $::env(RESULTS_DIR)/4_2_test_hold.odb
