# Timing ECO on the routed cianjur_pf

# Load the routed layout at both corners, with the functional constraints on the built tree
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set ::clock_tree_built 1
read_sdc $::env(CIANJUR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(NUM_CORES)

# Extract the routed wires as sign-off does, and read them into each corner
proc extract_wires {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc report_slack {label} {
  puts [format "eco: %s setup %.1f ps, hold %.1f ps" $label [sta::worst_slack -max] [sta::worst_slack -min]]
}

extract_wires 5_4_eco_before
report_slack before

# Repair only where slack falls under the aim, and keep the routed database as it is otherwise
set setup_aim $::env(ECO_SETUP_MARGIN)
set hold_aim $::env(ECO_HOLD_MARGIN)
if {[sta::worst_slack -max] >= $setup_aim && [sta::worst_slack -min] >= $hold_aim} {
  puts "eco: nothing to repair"
  write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# Repair on the extracted wires, then place and route the changed cells and nets
remove_fillers
global_route -start_incremental
repair_timing -setup_margin $setup_aim -hold_margin $hold_aim -verbose
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_wires 5_4_eco_after
report_slack after
write_db $::env(RESULTS_DIR)/5_4_eco.odb
