# Layout settings for cianjur_pf

export CIANJUR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export CIANJUR_BUILD ?= $(CIANJUR_ROOT)/build

export DESIGN_NAME     = cianjur_pf
export DESIGN_NICKNAME = cianjur_pf
export PLATFORM        = asap7
export FLOW_VARIANT    = base

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(CIANJUR_BUILD)/synth/cianjur_pf.v
export SDC_FILE            = $(FLOW_SDC)
export CIANJUR_SDC         = $(FLOW_SDC)

# Leave scan_en free in the layout's own sessions, so that shift paths get hold repair
export CIANJUR_FREE_SCAN_EN = 1

# Corners, slow for setup and fast for hold
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT    = RVT LVT SLVT

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Floorplan from the generator: outline, macro columns and pins
include $(CIANJUR_BUILD)/flow/floorplan.mk
export MACRO_PLACEMENT_TCL = $(CIANJUR_ROOT)/flow/macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PRE_FLOORPLAN_TCL   = $(CIANJUR_ROOT)/flow/pre_floorplan.tcl
export POST_FLOORPLAN_TCL  = $(CIANJUR_ROOT)/flow/post_floorplan.tcl
export PDN_TCL             = $(CIANJUR_ROOT)/flow/pdn.tcl
export POST_PDN_TCL        = $(CIANJUR_ROOT)/flow/post_pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY         = 0.62
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(CIANJUR_ROOT)/flow/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(CIANJUR_ROOT)/flow/post_detail_place.tcl
export SKIP_REPORT_METRICS   = 0

# Later stages, each in a file of its own so that a change redoes only that stage and the ones after it
include $(CIANJUR_ROOT)/flow/cts.mk
include $(CIANJUR_ROOT)/flow/route.mk
