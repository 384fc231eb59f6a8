# After global placement of cianjur_pf

source $::env(CIANJUR_ROOT)/flow/spares.tcl
source $::env(CIANJUR_ROOT)/flow/scan_stitch.tcl
