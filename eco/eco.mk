# B0 respin: metal-only changes on the routed base, with its own RTL and bench

B0_DIR      := $(BUILD)/b0
B0_RESULTS  := $(FLOW_DIR)/results/asap7/$(TOP)/b0
B0_LOGS     := $(FLOW_DIR)/logs/asap7/$(TOP)/b0
B0_REPORTS  := $(FLOW_DIR)/reports/asap7/$(TOP)/b0
B0_PATCHES  := eco/b0_credit_drop.patch eco/b0_overflow_flag.patch eco/b0_bench.patch
B0_SCRIPTS  := eco/b0.tcl eco/route_eco.tcl eco/spares.tcl eco/b0_credit_drop.tcl eco/b0_overflow_flag.tcl

# Patch a copy of the RTL and the bench
$(STAMP_DIR)/b0-rtl: FORCE
	@$(STAMP) $@ design.json $(RTL_FILES) $(sort $(wildcard tb/*)) $(B0_PATCHES) eco/b0_design.py

$(B0_DIR)/design.json: $(STAMP_DIR)/b0-rtl
	rm -rf $(B0_DIR)/rtl $(B0_DIR)/tb && mkdir -p $(B0_DIR)
	cp -r rtl tb $(B0_DIR)/
	for patch in $(B0_PATCHES); do patch -s -d $(B0_DIR) -p1 < $$patch || exit 1; done
	$(PYTHON) eco/b0_design.py --base design.json --folder $(B0_DIR) --out $@

b0-rtl: $(B0_DIR)/design.json

# Connect the spares on the routed base and route the changed nets
$(STAMP_DIR)/b0-eco: $(RESULTS)/6_final.gds FORCE
	@$(STAMP) $@ $(RESULTS)/6_final.odb $(B0_SCRIPTS) --var "DONT_USE=$(LAYOUT_DONT_USE)"

$(B0_RESULTS)/6_1_fill.odb: $(STAMP_DIR)/b0-eco
	rm -rf $(B0_RESULTS) $(B0_LOGS) $(B0_REPORTS) && mkdir -p $(B0_RESULTS) $(B0_LOGS) $(B0_REPORTS)
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc $(B0_RESULTS)/
	$(LAYOUT_MAKE) $(FLOW_VARS) FLOW_VARIANT=b0 ECO_BASE_ODB=$(abspath $(RESULTS)/6_final.odb) \
	  ECO_DIR=$(abspath eco) RUN_SCRIPT=$(abspath eco/b0.tcl) RUN_LOG_NAME_STEM=b0_eco run > /dev/null
	grep "^eco:" $(B0_LOGS)/b0_eco.log
	$(check_layout_logs) $(B0_LOGS)/b0_eco.log

# Final report, DEF, netlist, parasitics and GDS of B0
$(B0_RESULTS)/6_final.gds: $(B0_RESULTS)/6_1_fill.odb
	$(LAYOUT_MAKE) $(FLOW_VARS) FLOW_VARIANT=b0 do-6_final.sdc do-6_report
	$(LAYOUT_MAKE) $(FLOW_VARS) FLOW_VARIANT=b0 do-gds
	$(check_layout_logs) $(B0_LOGS)/6_report.log

b0: $(B0_RESULTS)/6_final.gds $(B0_DIR)/design.json

# Synthesis of the patched RTL, the reference that the B0 netlist is proved against
$(STAMP_DIR)/b0-synth: $(B0_DIR)/design.json FORCE
	@$(STAMP) $@ $(B0_DIR)/design.json $(sort $(shell find $(B0_DIR)/rtl -type f)) tools/synth.tcl tools/tools.mk \
	  --var LANES=$(LANES) --var "PRESERVE=$(PRESERVE)" --var "LIBS=$(SYNTH_LIBS)" --var "DONT_USE=$(SYNTH_DONT_USE)"

$(B0_DIR)/synth/$(TOP).v: $(STAMP_DIR)/b0-synth
	$(MAKE) --no-print-directory b0-synth-run DESIGN=$(B0_DIR)/design.json

b0-synth-run: SYNTH_OUT = $(B0_DIR)/synth
b0-synth-run:
	rm -rf $(B0_DIR)/synth && mkdir -p $(B0_DIR)/synth
	$(run_synthesis)

b0-synth: $(B0_DIR)/synth/$(TOP).v

# Layer comparison of the two revisions, with the shapes added and removed on each metal and via layer,
# and the nets whose wires differ, which must hold no clock net.
# The block draws nothing above its M8 supply pins, so V8 and M9 may be absent from both layouts.
B0_LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
B0_COMPARE = $(PYTHON) flow/compare_layers.py --top $(TOP) --layer-map $(B0_LAYER_MAP) --top-layer M8

b0-compare: $(B0_RESULTS)/6_final.gds
	mkdir -p $(B0_DIR)
	$(B0_COMPARE) --base $(RESULTS)/6_final.gds --changed $(B0_RESULTS)/6_final.gds \
	  --base-def $(RESULTS)/6_final.def --changed-def $(B0_RESULTS)/6_final.def --nets-out $(B0_DIR)/changed_nets.txt \
	  > $(B0_DIR)/layer_comparison.txt; \
	  status=$$?; cat $(B0_DIR)/layer_comparison.txt; exit $$status

# Show the comparison failing on a moved cell, and on M5 missing from both layouts
b0-compare-bad: $(B0_RESULTS)/6_final.gds
	mkdir -p $(B0_DIR)/cases
	$(PYTHON) $(CHECK_CASES)/moved_cell.py --gds $(B0_RESULTS)/6_final.gds --top $(TOP) --out $(B0_DIR)/cases/moved_cell.gds
	$(B0_COMPARE) --base $(RESULTS)/6_final.gds --changed $(B0_DIR)/cases/moved_cell.gds > $(B0_DIR)/cases/moved_cell.log; test $$? -eq 1
	grep "^FAIL layer comparison" $(B0_DIR)/cases/moved_cell.log
	@echo "b0-compare-bad: the comparison fails with one cell moved by a site, as it must"
	$(PYTHON) $(CHECK_CASES)/dropped_layer.py --gds $(RESULTS)/6_final.gds --layer 50/0 --out $(B0_DIR)/cases/base_without_m5.gds
	$(PYTHON) $(CHECK_CASES)/dropped_layer.py --gds $(B0_RESULTS)/6_final.gds --layer 50/0 --out $(B0_DIR)/cases/b0_without_m5.gds
	$(B0_COMPARE) --base $(B0_DIR)/cases/base_without_m5.gds --changed $(B0_DIR)/cases/b0_without_m5.gds \
	  > $(B0_DIR)/cases/without_m5.log; test $$? -eq 1
	grep "layer M5 missing from both layouts" $(B0_DIR)/cases/without_m5.log
	@echo "b0-compare-bad: the comparison fails with M5 missing from both layouts, as it must"
	$(PYTHON) $(CHECK_CASES)/moved_clock_wire.py --def $(B0_RESULTS)/6_final.def --out $(B0_DIR)/cases/moved_clock_wire.def
	$(B0_COMPARE) --base-def $(RESULTS)/6_final.def --changed-def $(B0_DIR)/cases/moved_clock_wire.def \
	  > $(B0_DIR)/cases/moved_clock_wire.log; test $$? -eq 1
	grep "1 clock nets rerouted" $(B0_DIR)/cases/moved_clock_wire.log
	@echo "b0-compare-bad: the comparison fails with one clock wire moved by a track, as it must"

# Picture of the nets that B0 changes or adds, over the placed cells by unit
b0-image: b0-compare
	$(PYTHON) flow/unit_image.py --def $(B0_RESULTS)/6_final.def --lef $(SYNTH_LEFS) --out $(FLOW_DIR)/b0_changes.png \
	  --nets $(B0_DIR)/changed_nets.txt --title "cianjur_pf B0, changed and new nets in black, commit $(shell git rev-parse --short HEAD)"

# Whole sign-off of B0 against its own configuration
B0_SIGNOFF_CONFIG := signoff/$(TOP)_b0.toml

b0-signoff: b0 b0-synth b0-compare b0-compare-bad
	status=0; signoff run $(B0_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/b0 || status=1; \
	  $(MAKE) --no-print-directory b0-own-checks || status=1; \
	  $(MAKE) --no-print-directory listed-misses $(B0_CHECK_VARS) || status=1; \
	  $(MAKE) --no-print-directory check-reg-workaround $(B0_CHECK_VARS) || status=1; exit $$status

# Own checks of the B0 netlist and layout. The spare check stays with the
# base, since B0 has taken some of its spares into use.
B0_OWN_CHECKS := check-scan-shift check-four-state check-clock-tree check-slvt check-outline
B0_CHECK_VARS := DESIGN=$(B0_DIR)/design.json FINAL_NETLIST=$(B0_RESULTS)/6_final.v \
  FINAL_DEF=$(B0_RESULTS)/6_final.def FINAL_SPEF=$(B0_RESULTS)/6_final.spef REG_RESET_DIR=$(B0_DIR)/reg_reset \
  REG_WORKAROUND_DIR=$(B0_DIR)/reg_workaround

b0-own-checks: b0
	@failed=; for check in $(B0_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(B0_CHECK_VARS) || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "B0 own checks: FAIL$$failed"; exit 1; fi; echo "B0 own checks: PASS"

.PHONY: b0 b0-rtl b0-synth b0-synth-run b0-compare b0-compare-bad b0-image b0-signoff b0-own-checks

# Hand-off views of B0, written and checked as the base's are
B0_HANDOFF_DIR     ?= $(B0_DIR)/handoff
B0_HANDOFF_SIGNOFF ?= $(BUILD)/signoff/b0/report.json

b0-handoff: b0 $(HANDOFF_INPUTS)
	$(call write_handoff,$(B0_RESULTS),$(B0_HANDOFF_DIR),$(B0_DIR)/rtl/$(TOP).sv)

# Worst slack of each B0 hand-off SDC, beside B0's sign-off
b0-check-handoff-timing:
	$(call HANDOFF_TIMING,$(B0_HANDOFF_DIR),$(B0_HANDOFF_DIR),$(B0_HANDOFF_DIR)/logs/timing) \
	  --spef $(B0_HANDOFF_DIR)/$(TOP).spef --signoff $(B0_HANDOFF_SIGNOFF)

.PHONY: b0-handoff b0-check-handoff-timing
