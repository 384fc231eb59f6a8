# After the power grid of cianjur_pf

source $::env(CIANJUR_ROOT)/flow/supply_check.tcl
