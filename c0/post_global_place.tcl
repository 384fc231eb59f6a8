# After global placement of cianjur_pf C0

source $::env(CIANJUR_ROOT)/flow/spares.tcl
source $::env(CIANJUR_ROOT)/c0/spares_near.tcl
source $::env(CIANJUR_ROOT)/flow/scan_stitch.tcl
