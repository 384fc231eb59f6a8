# C1 stepping: C0's function at 1.0 GHz with less power, a full-layer revision

C1_DIR      := $(BUILD)/c1
C1_FLOW     := $(C1_DIR)/flow
C1_RESULTS  := $(C1_FLOW)/results/asap7/$(TOP)/c1
C1_REPORTS  := $(C1_FLOW)/reports/asap7/$(TOP)/c1
C1_LOGS     := $(C1_FLOW)/logs/asap7/$(TOP)/c1
C1_PATCHES  := $(sort $(wildcard c1/patches/*.patch))
C1_PERIOD   := $(C0_PERIOD)
C1_MODES    := $(C0_MODES)
C1_SDC_DIR  := $(C1_DIR)/sdc
C1_SDCS     := $(foreach mode,$(C1_MODES),$(C1_SDC_DIR)/$(mode).sdc)
C1_INPUTS   := c1/config.mk c0/config.mk c0/macros.tcl c0/post_global_place.tcl c0/spares_near.tcl c1/post_detail_place.tcl

# Patch a copy of C0's RTL and bench
$(STAMP_DIR)/c1-rtl: $(C0_DIR)/design.json FORCE
	@$(STAMP) $@ $(C0_DIR)/design.json $(sort $(shell find $(C0_DIR)/rtl $(C0_DIR)/tb -type f)) \
	  $(C1_PATCHES) c1/design.py c1/config.mk $(wildcard constraints/c1/*.sdc)

$(C1_DIR)/design.json: $(STAMP_DIR)/c1-rtl
	rm -rf $(C1_DIR)/rtl $(C1_DIR)/tb && mkdir -p $(C1_DIR)
	cp -r $(C0_DIR)/rtl $(C0_DIR)/tb $(C1_DIR)/
	! grep -n '`include "[^"]*/' $(C1_DIR)/tb/*
	for patch in $(C1_PATCHES); do patch -s -F0 -d $(C1_DIR) -p1 < $$patch || exit 1; done
	$(PYTHON) c1/design.py --c0 $(C0_DIR)/design.json --c0-folder $(C0_DIR) --folder $(C1_DIR) --out $@ \
	  --config c1/config.mk

c1-rtl: $(C1_DIR)/design.json

# C0's modes, each in one file for the flow's tools, the budget file first
$(C1_SDC_DIR)/%.sdc: constraints/c0/budgets.sdc constraints/c0/%.sdc
	mkdir -p $(C1_SDC_DIR)
	{ echo "# Made by c1/c1.mk from constraints/c0/budgets.sdc and constraints/c0/$*.sdc; do not edit"; \
	  cat constraints/c0/budgets.sdc constraints/c0/$*.sdc; } > $@

c1-sdc: $(C1_SDCS)

# Synthesis and layout of C1 by C0's rules, in C1's own build folder
C1_VARS = BUILD=$(C1_DIR) VARIANT=c1 DESIGN=$(C1_DIR)/design.json SDC_DIR=$(C1_SDC_DIR) FLOW_CONFIG=c1/config.mk \
  VARIANT_INPUTS="$(C1_INPUTS)" HANDOFF_MODES="$(C1_MODES)"

c1-synth c1-floorplan c1-place c1-cts c1-route c1-final: c1-%: $(C1_DIR)/design.json $(C1_SDCS)
	$(MAKE) --no-print-directory $* $(C1_VARS)

c1: c1-final

# Picture of C1's placed cells by unit, with the macros named
c1-image-units: $(C1_DIR)/design.json $(C1_SDCS)
	$(MAKE) --no-print-directory image-units $(C1_VARS) \
	  IMAGE_TITLE="cianjur_pf C1 at 1.0 GHz, placed cells by unit, commit $(shell git rev-parse --short HEAD)"

.PHONY: c1 c1-rtl c1-sdc c1-synth c1-floorplan c1-place c1-cts c1-route c1-final c1-image-units

# Worst paths by group and the worst clock gating checks: placed with ideal clocks against the 160 ps margin,
# routed with the built tree and the extracted wires against none
c1-path-groups: c1-final
	for mode in func at_speed; do \
	  GROUP_LIBS="$(VIEW_LIBS_slow)" GROUP_SDC="constraints/c0/budgets.sdc constraints/c0/$$mode.sdc" \
	    GROUP_ODB=$(C1_RESULTS)/3_place.odb GROUP_TREE_BUILT=0 GROUP_SPEF= GATING_MARGIN_PS=160 \
	    $(run_layout_script) c1/path_groups.tcl > $(C1_DIR)/path_groups_placed_$$mode.log 2>&1 || exit 1; \
	  GROUP_LIBS="$(VIEW_LIBS_slow)" GROUP_SDC="constraints/c0/budgets.sdc constraints/c0/$$mode.sdc" \
	    GROUP_ODB=$(C1_RESULTS)/6_final.odb GROUP_TREE_BUILT=1 GROUP_SPEF=$(C1_RESULTS)/6_final.spef GATING_MARGIN_PS=0 \
	    $(run_layout_script) c1/path_groups.tcl > $(C1_DIR)/path_groups_routed_$$mode.log 2>&1 || exit 1; \
	done
	for log in $(C1_DIR)/path_groups_*.log; do \
	  echo "== $$(basename $$log .log)"; grep "^path group:\|^gating check" $$log; \
	  test $$(grep -c "^path group:" $$log) -eq 12 || exit 1; grep -q "^gating checks:" $$log || exit 1; done

# The same at placement alone, to choose the gated banks before the tree is built
c1-gating-placed: c1-place
	GROUP_LIBS="$(VIEW_LIBS_slow)" GROUP_SDC="constraints/c0/budgets.sdc constraints/c0/func.sdc" \
	  GROUP_ODB=$(C1_RESULTS)/3_place.odb GROUP_TREE_BUILT=0 GROUP_SPEF= GATING_MARGIN_PS=160 \
	  $(run_layout_script) c1/path_groups.tcl > $(C1_DIR)/path_groups_placed_func.log 2>&1
	grep "^path group:\|^gating check" $(C1_DIR)/path_groups_placed_func.log

.PHONY: c1-path-groups c1-gating-placed
include c1/side_by_side.mk
include c1/equiv.mk
include c1/signoff.mk
