# B1 metal-only change on the routed B0

set ::eco_name b1
set ::eco_changes {b1_reg_reset.tcl}
source $::env(ECO_DIR)/route_eco.tcl
