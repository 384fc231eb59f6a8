# B0 metal-only changes on the routed base

set ::eco_name b0
set ::eco_changes {b0_credit_drop.tcl b0_overflow_flag.tcl}
source $::env(ECO_DIR)/route_eco.tcl
