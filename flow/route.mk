# Routing and final settings for cianjur_pf

# Final report
export PRE_FINAL_REPORT_TCL = $(CIANJUR_ROOT)/flow/layer_rc.tcl

# Timing ECO on the routed database: slack in ps under which it repairs
export ECO_SETUP_MARGIN ?= 0
export ECO_HOLD_MARGIN  ?= 0
