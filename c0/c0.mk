# C0 stepping: B1's function closed at 1.0 GHz in the base's die, a full-layer revision

C0_DIR      := $(BUILD)/c0
C0_FLOW     := $(C0_DIR)/flow
C0_RESULTS  := $(C0_FLOW)/results/asap7/$(TOP)/c0
C0_REPORTS  := $(C0_FLOW)/reports/asap7/$(TOP)/c0
C0_LOGS     := $(C0_FLOW)/logs/asap7/$(TOP)/c0
C0_PATCHES  := $(sort $(wildcard c0/patches/*.patch))
C0_PERIOD   := 1.000
C0_MODES    := func shift capture at_speed
C0_SDC_DIR  := $(C0_DIR)/sdc
C0_SDCS     := $(foreach mode,$(C0_MODES),$(C0_SDC_DIR)/$(mode).sdc)
C0_INPUTS   := c0/config.mk c0/macros.tcl c0/post_global_place.tcl c0/spares_near.tcl

# Patch a copy of B1's RTL and bench, whose includes then name their files alone
$(STAMP_DIR)/c0-rtl: $(B1_DIR)/design.json FORCE
	@$(STAMP) $@ $(B1_DIR)/design.json $(sort $(shell find $(B1_DIR)/rtl $(B1_DIR)/tb -type f)) \
	  $(C0_PATCHES) c0/design.py c0/config.mk constraints/c0/budgets.sdc constraints/c0/func.sdc --var PERIOD=$(C0_PERIOD)

$(C0_DIR)/design.json: $(STAMP_DIR)/c0-rtl
	rm -rf $(C0_DIR)/rtl $(C0_DIR)/tb && mkdir -p $(C0_DIR)
	cp -r $(B1_DIR)/rtl $(B1_DIR)/tb $(C0_DIR)/
	sed -i -E -e 's#`include "\.\./b1/tb/([^"/]+)"#`include "\1"#' \
	  -e 's#Include through the B1 folder by name, because#Include by bare name from this folder, because#' $(C0_DIR)/tb/$(TOP)_tb.sv
	! grep -n '`include "[^"]*/' $(C0_DIR)/tb/*
	for patch in $(C0_PATCHES); do patch -s -F0 -d $(C0_DIR) -p1 < $$patch || exit 1; done
	$(PYTHON) c0/design.py --b1 $(B1_DIR)/design.json --b1-folder $(B1_DIR) --folder $(C0_DIR) --out $@ \
	  --period $(C0_PERIOD) --config c0/config.mk --sdc constraints/c0/budgets.sdc constraints/c0/func.sdc

c0-rtl: $(C0_DIR)/design.json

# Each mode's constraints in one file for the flow's tools, the budget file first
$(C0_SDC_DIR)/%.sdc: constraints/c0/budgets.sdc constraints/c0/%.sdc
	mkdir -p $(C0_SDC_DIR)
	{ echo "# Made by c0/c0.mk from constraints/c0/budgets.sdc and constraints/c0/$*.sdc; do not edit"; \
	  cat constraints/c0/budgets.sdc constraints/c0/$*.sdc; } > $@

c0-sdc: $(C0_SDCS)

# Synthesis and layout of C0 by the base's rules, in C0's own build folder
C0_VARS = BUILD=$(C0_DIR) VARIANT=c0 DESIGN=$(C0_DIR)/design.json SDC_DIR=$(C0_SDC_DIR) FLOW_CONFIG=c0/config.mk \
  VARIANT_INPUTS="$(C0_INPUTS)" HANDOFF_MODES="$(C0_MODES)"

c0-synth c0-floorplan c0-place c0-cts c0-route c0-final: c0-%: $(C0_DIR)/design.json $(C0_SDCS)
	$(MAKE) --no-print-directory $* $(C0_VARS)

c0: c0-final

# Picture of C0's placed cells by unit, with the macros named
c0-image-units: $(C0_DIR)/design.json $(C0_SDCS)
	$(MAKE) --no-print-directory image-units $(C0_VARS) \
	  IMAGE_TITLE="cianjur_pf C0 at 1.0 GHz, placed cells by unit, commit $(shell git rev-parse --short HEAD)"

# Worst paths by group, placed with estimated wires and routed with the extracted ones, in func and at_speed
c0-path-groups: c0-final
	for mode in func at_speed; do \
	  GROUP_LIBS="$(VIEW_LIBS_slow)" GROUP_SDC="constraints/c0/budgets.sdc constraints/c0/$$mode.sdc" \
	    GROUP_ODB=$(C0_RESULTS)/3_place.odb GROUP_TREE_BUILT=0 GROUP_SPEF= \
	    $(run_layout_script) c0/path_groups.tcl > $(C0_DIR)/path_groups_placed_$$mode.log 2>&1 || exit 1; \
	  GROUP_LIBS="$(VIEW_LIBS_slow)" GROUP_SDC="constraints/c0/budgets.sdc constraints/c0/$$mode.sdc" \
	    GROUP_ODB=$(C0_RESULTS)/6_final.odb GROUP_TREE_BUILT=1 GROUP_SPEF=$(C0_RESULTS)/6_final.spef \
	    $(run_layout_script) c0/path_groups.tcl > $(C0_DIR)/path_groups_routed_$$mode.log 2>&1 || exit 1; \
	done
	for log in $(C0_DIR)/path_groups_*.log; do \
	  echo "== $$(basename $$log .log)"; grep "^path group:" $$log; test $$(grep -c "^path group:" $$log) -eq 12 || exit 1; done

.PHONY: c0 c0-rtl c0-sdc c0-synth c0-floorplan c0-place c0-cts c0-route c0-final c0-path-groups c0-image-units
include c0/signoff.mk
