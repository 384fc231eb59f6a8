# Routing and final settings for cianjur_pf

# Final report
export PRE_FINAL_REPORT_TCL = $(CIANJUR_ROOT)/flow/layer_rc.tcl
