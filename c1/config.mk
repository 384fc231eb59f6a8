# Layout settings for cianjur_pf C1: C0's settings, floorplan and clock schedule, with its cells placed closer

include $(dir $(lastword $(MAKEFILE_LIST)))/../c0/config.mk

export FLOW_VARIANT = c1

# Pack the units closer than the base's 0.62, which left gaps between them that long nets crossed
C1_PLACE_DENSITY ?= 0.78
export PLACE_DENSITY = $(C1_PLACE_DENSITY)

# Spares held in place from detailed placement on
export POST_DETAIL_PLACE_TCL = $(CIANJUR_ROOT)/c1/post_detail_place.tcl
