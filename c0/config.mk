# Layout settings for cianjur_pf C0, the 1.0 GHz grade: the base's settings with C0's floorplan and clock schedule

include $(dir $(lastword $(MAKEFILE_LIST)))/../flow/config.mk

export FLOW_VARIANT = c0

# The ways in two columns that face each other across the way compare and the lanes
export MACRO_PLACEMENT_TCL = $(CIANJUR_ROOT)/c0/macros.tcl
export C0_WEST_STRIP = 24.0
export C0_EAST_STRIP = 22.0

# Spares on the base's grids, and clusters beside the units that the metal-only changes drew on
export POST_GLOBAL_PLACE_TCL = $(CIANJUR_ROOT)/c0/post_global_place.tcl
export C0_SPARE_UNITS = u_reg_port u_pf_issue
