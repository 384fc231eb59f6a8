# B0 metal-only changes on the routed base

# Load the routed base with both corners and the functional constraints, so
# that the router routes by slack as the base flow did
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_BASE_ODB)
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)
set cells_before [llength [[ord::get_db_block] getInsts]]

# Connect the spares of both changes
source $::env(ECO_DIR)/spares.tcl
source $::env(ECO_DIR)/b0_credit_drop.tcl
source $::env(ECO_DIR)/b0_overflow_flag.tcl
puts "eco: [llength $::eco_touched] nets lost a pin"

# Route every signal and clock net anew. The router's incremental mode did
# not converge around the spares in the crowded M2 and M3 tracks, and a whole
# route takes seconds on this block; cells and fill stay where they are.
set rerouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $rerouted nets to route"
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/b0_congestion.rpt -congestion_iterations 30
detailed_route -output_drc $::env(REPORTS_DIR)/b0_drc.rpt -verbose 1

# Keep the cell count: a metal-only change adds no cell
set cells_after [llength [[ord::get_db_block] getInsts]]
if {$cells_after != $cells_before} {
  eco_fail "the cell count went from $cells_before to $cells_after"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
