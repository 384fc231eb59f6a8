# B1 stepping: the register port's reset fix, metal-only on the routed B0

B1_DIR      := $(BUILD)/b1
B1_RESULTS  := $(FLOW_DIR)/results/asap7/$(TOP)/b1
B1_LOGS     := $(FLOW_DIR)/logs/asap7/$(TOP)/b1
B1_REPORTS  := $(FLOW_DIR)/reports/asap7/$(TOP)/b1
B1_PATCHES  := eco/b1_reg_reset.patch
B1_SCRIPTS  := eco/b1.tcl eco/route_eco.tcl eco/spares.tcl eco/b1_reg_reset.tcl
B1_RUNS     := "+test=reg_reset +read_kept" "+test=reg_power_up +order=core_first" "+test=reg_power_up +order=port_first"

# Patch a copy of B0's RTL and bench, whose includes then name the B1 folder
$(STAMP_DIR)/b1-rtl: $(B0_DIR)/design.json FORCE
	@$(STAMP) $@ $(B0_DIR)/design.json $(sort $(shell find $(B0_DIR)/rtl $(B0_DIR)/tb -type f)) \
	  $(B1_PATCHES) eco/b1_design.py --var 'RUNS=$(B1_RUNS)'

$(B1_DIR)/design.json: $(STAMP_DIR)/b1-rtl
	rm -rf $(B1_DIR)/rtl $(B1_DIR)/tb && mkdir -p $(B1_DIR)
	cp -r $(B0_DIR)/rtl $(B0_DIR)/tb $(B1_DIR)/
	sed -i -e 's#"\.\./b0/tb/#"../b1/tb/#' -e 's#through the B0 folder#through the B1 folder#' $(B1_DIR)/tb/$(TOP)_tb.sv
	! grep -n '\.\./b0/' $(B1_DIR)/tb/$(TOP)_tb.sv
	for patch in $(B1_PATCHES); do patch -s -F0 -d $(B1_DIR) -p1 < $$patch || exit 1; done
	$(PYTHON) eco/b1_design.py --b0 $(B0_DIR)/design.json --b0-folder $(B0_DIR) --folder $(B1_DIR) --out $@ \
	  --merge-cases --plusargs $(B1_RUNS)

b1-rtl: $(B1_DIR)/design.json

# Connect the spares on the routed B0 and route the changed nets
$(STAMP_DIR)/b1-eco: $(B0_RESULTS)/6_final.gds FORCE
	@$(STAMP) $@ $(B0_RESULTS)/6_final.odb $(B0_RESULTS)/6_final.sdc $(B1_SCRIPTS) --var "DONT_USE=$(LAYOUT_DONT_USE)"

$(B1_RESULTS)/6_1_fill.odb: $(STAMP_DIR)/b1-eco
	rm -rf $(B1_RESULTS) $(B1_LOGS) $(B1_REPORTS) && mkdir -p $(B1_RESULTS) $(B1_LOGS) $(B1_REPORTS)
	cp $(B0_RESULTS)/5_route.sdc $(B0_RESULTS)/6_1_fill.sdc $(B1_RESULTS)/
	$(LAYOUT_MAKE) $(FLOW_VARS) FLOW_VARIANT=b1 ECO_BASE_ODB=$(abspath $(B0_RESULTS)/6_final.odb) \
	  ECO_DIR=$(abspath eco) RUN_SCRIPT=$(abspath eco/b1.tcl) RUN_LOG_NAME_STEM=b1_eco run > /dev/null
	grep "^eco:" $(B1_LOGS)/b1_eco.log
	$(check_layout_logs) $(B1_LOGS)/b1_eco.log

# Final report, DEF, netlist, parasitics and GDS of B1
$(B1_RESULTS)/6_final.gds: $(B1_RESULTS)/6_1_fill.odb
	$(LAYOUT_MAKE) $(FLOW_VARS) FLOW_VARIANT=b1 do-6_final.sdc do-6_report
	$(LAYOUT_MAKE) $(FLOW_VARS) FLOW_VARIANT=b1 do-gds
	$(check_layout_logs) $(B1_LOGS)/6_report.log

b1: $(B1_RESULTS)/6_final.gds $(B1_DIR)/design.json

# Synthesis of the patched RTL, the reference that the B1 netlist is proved against
$(STAMP_DIR)/b1-synth: $(B1_DIR)/design.json FORCE
	@$(STAMP) $@ $(B1_DIR)/design.json $(sort $(shell find $(B1_DIR)/rtl -type f)) tools/synth.tcl tools/tools.mk \
	  --var LANES=$(LANES) --var "PRESERVE=$(PRESERVE)" --var "LIBS=$(SYNTH_LIBS)" --var "DONT_USE=$(SYNTH_DONT_USE)"

$(B1_DIR)/synth/$(TOP).v: $(STAMP_DIR)/b1-synth
	$(MAKE) --no-print-directory b1-synth-run DESIGN=$(B1_DIR)/design.json

b1-synth-run: SYNTH_OUT = $(B1_DIR)/synth
b1-synth-run:
	rm -rf $(B1_DIR)/synth && mkdir -p $(B1_DIR)/synth
	$(run_synthesis)

b1-synth: $(B1_DIR)/synth/$(TOP).v

# Layer comparisons of B1 against B0 and against the base
b1-compare: $(B1_RESULTS)/6_final.gds
	mkdir -p $(B1_DIR)
	status=0; \
	  $(B0_COMPARE) --base $(B0_RESULTS)/6_final.gds --changed $(B1_RESULTS)/6_final.gds \
	    --base-def $(B0_RESULTS)/6_final.def --changed-def $(B1_RESULTS)/6_final.def --nets-out $(B1_DIR)/changed_nets.txt \
	    > $(B1_DIR)/layer_comparison_b0.txt || status=1; \
	  echo "== B1 against B0"; cat $(B1_DIR)/layer_comparison_b0.txt; \
	  $(B0_COMPARE) --base $(RESULTS)/6_final.gds --changed $(B1_RESULTS)/6_final.gds \
	    --base-def $(RESULTS)/6_final.def --changed-def $(B1_RESULTS)/6_final.def --nets-out $(B1_DIR)/changed_nets_base.txt \
	    > $(B1_DIR)/layer_comparison_base.txt || status=1; \
	  echo "== B1 against the base"; cat $(B1_DIR)/layer_comparison_base.txt; exit $$status

# Picture of the nets that B1 changes or adds, over the placed cells by unit
b1-image: b1-compare
	$(PYTHON) flow/unit_image.py --def $(B1_RESULTS)/6_final.def --lef $(SYNTH_LEFS) --out $(FLOW_DIR)/b1_changes.png \
	  --nets $(B1_DIR)/changed_nets.txt --title "cianjur_pf B1, nets changed from B0 in black, commit $(shell git rev-parse --short HEAD)"

# Whole sign-off of B1 against its own configuration
B1_SIGNOFF_CONFIG := signoff/$(TOP)_b1.toml

# B1 has nothing open in sign-off, so it is always held to the release bars
B1_SIGNOFF_ARGS ?= $(sort $(SIGNOFF_ARGS) --release)

b1-signoff: b1 b1-synth b1-compare
	status=0; signoff run $(B1_SIGNOFF_CONFIG) $(B1_SIGNOFF_ARGS) --out $(BUILD)/signoff/b1 || status=1; \
	  $(MAKE) --no-print-directory b1-own-checks || status=1; \
	  $(MAKE) --no-print-directory check-reg-workaround $(B1_CHECK_VARS) || status=1; exit $$status

# Own checks of the B1 netlist and layout, as for B0
B1_CHECK_VARS := DESIGN=$(B1_DIR)/design.json FINAL_NETLIST=$(B1_RESULTS)/6_final.v \
  FINAL_DEF=$(B1_RESULTS)/6_final.def FINAL_SPEF=$(B1_RESULTS)/6_final.spef REG_RESET_DIR=$(B1_DIR)/reg_reset \
  REG_WORKAROUND_DIR=$(B1_DIR)/reg_workaround

b1-own-checks: b1
	@failed=; for check in $(B0_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(B1_CHECK_VARS) || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "B1 own checks: FAIL$$failed"; exit 1; fi; echo "B1 own checks: PASS"

# Hand-off views of B1, written and checked as the base's are
B1_HANDOFF_DIR     ?= $(B1_DIR)/handoff
B1_HANDOFF_SIGNOFF ?= $(BUILD)/signoff/b1/report.json

b1-handoff: b1 $(HANDOFF_INPUTS)
	$(call write_handoff,$(B1_RESULTS),$(B1_HANDOFF_DIR),$(B1_DIR)/rtl/$(TOP).sv)

b1-check-handoff-timing:
	$(call HANDOFF_TIMING,$(B1_HANDOFF_DIR),$(B1_HANDOFF_DIR),$(B1_HANDOFF_DIR)/logs/timing) \
	  --spef $(B1_HANDOFF_DIR)/$(TOP).spef --signoff $(B1_HANDOFF_SIGNOFF)

.PHONY: b1 b1-rtl b1-synth b1-synth-run b1-compare b1-image b1-signoff b1-own-checks b1-handoff b1-check-handoff-timing
