# After the floorplan of cianjur_pf

source $::env(CIANJUR_ROOT)/flow/pins.tcl
source $::env(CIANJUR_ROOT)/flow/scan_swap.tcl
