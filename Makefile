# Cianjur-PF build

TOP     := cianjur_pf
DESIGN  := design.json
LANES   ?= 3
THREADS := 8
BUILD   ?= build

include tools/tools.mk

PYTHON       ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
STAMP        := $(PYTHON) flow/stamp.py

# Sources and constraints
RTL_FILES ?= $(shell $(PYTHON) flow/design_files.py $(DESIGN) files)
RTL_INC   ?= $(shell $(PYTHON) flow/design_files.py $(DESIGN) inc)
SDC_DIR   ?= constraints
FUNC_SDC  ?= $(SDC_DIR)/func.sdc

SYNTH_DIR   := $(BUILD)/synth
FLOW_DIR    := $(BUILD)/flow
STAMP_DIR   := $(FLOW_DIR)/stamps
VARIANT     ?= base
RESULTS     := $(FLOW_DIR)/results/asap7/$(TOP)/$(VARIANT)
REPORTS     := $(FLOW_DIR)/reports/asap7/$(TOP)/$(VARIANT)
LOGS        := $(FLOW_DIR)/logs/asap7/$(TOP)/$(VARIANT)
EQUIV_DIR   := $(BUILD)/equiv

# Slow corner for synthesis: RVT first, LVT for the datapath, macros last
SLOW_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
               SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
SYNTH_LIBS  := $(foreach vt,RVT LVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(SLOW_GROUPS)))) \
               $(LIB_DIR)/fakeram7_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib
MACRO_LEFS  := $(LEF_DIR)/fakeram7_128x64.lef $(LEF_DIR)/fakeregfile_64x64.lef
CELL_LEFS   := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SYNTH_LEFS  := $(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)

# Flops without a scan twin never enter the netlist, and scan flops come from the flow's swap.
# The asynchronous-clear flop stays usable for the two reset synchronizers, which test mode bypasses and scan leaves out.
NO_SCAN_TWIN    := DFFHQx4* DFFLQx4*
PLATFORM_BARRED := *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_DONT_USE  := $(PLATFORM_BARRED) $(NO_SCAN_TWIN) SDF* ICG*
LAYOUT_DONT_USE := $(PLATFORM_BARRED) $(NO_SCAN_TWIN) ICG*

# Nets that the B0 metal-only change taps
PRESERVE ?= u_pf_issue.issue u_pf_issue.pop u_pf_issue.credit_count* queue_overflow \
            u_reg_port.status_sel

.PHONY: all synth synth-units unit-count floorplan place ci-place check-floorplan check-floorplan-bad equiv \
  image image-units clean FORCE cts route final handoff signoff signoff-timing
all: ci-place check-floorplan-bad equiv image

# Synthesis
export SYNTH_TOP        = $(TOP)
export SYNTH_OUT        = $(SYNTH_DIR)
export SYNTH_THREADS    = $(THREADS)
export SYNTH_LIBS
export SYNTH_LEFS
export SYNTH_RC_TCL     = $(PLATFORM_DIR)/setRC.tcl
export SYNTH_DONT_USE
export SYNTH_LANES      = $(LANES)
export SYNTH_INCLUDES   = $(RTL_INC)
export SYNTH_FILES      = $(RTL_FILES)
export SYNTH_SDC_DIR    = /opt/signoff
export SYNTH_SDC        = $(FUNC_SDC)
export SYNTH_PRESERVE   = $(PRESERVE)
export SYNTH_EFFORT     = medium
export SYNTH_UNITS      =

$(STAMP_DIR)/synth: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk \
	  --var LANES=$(LANES) --var "PRESERVE=$(PRESERVE)" --var "LIBS=$(SYNTH_LIBS)" --var "DONT_USE=$(SYNTH_DONT_USE)"

$(SYNTH_DIR)/$(TOP).v: $(STAMP_DIR)/synth
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(run_synthesis)
	$(PYTHON) flow/cell_counts.py $(SYNTH_DIR)/$(TOP).v --lef $(SYNTH_LEFS) > $(SYNTH_DIR)/units.txt
	cat $(SYNTH_DIR)/units.txt

synth: $(SYNTH_DIR)/$(TOP).v

# Count cells by unit for one to three lanes, from builds that keep the units apart by name
UNITS := retire_stage pc_sampler dep_tracker offset_learner corr_table pending_table fill_stage \
         replay_lane pf_queue dup_filter pf_issue reg_port
UNIT_DIR = $(BUILD)/synth_units/lanes_$(LANES)

synth-units:
	for lanes in 1 2 3; do $(MAKE) --no-print-directory unit-count LANES=$$lanes || exit 1; done
	grep -H "total" $(BUILD)/synth_units/lanes_*/units.txt

unit-count: SYNTH_OUT = $(UNIT_DIR)
unit-count: SYNTH_UNITS = $(UNITS)
unit-count: SYNTH_PRESERVE =
unit-count:
	rm -rf $(UNIT_DIR) && mkdir -p $(UNIT_DIR)
	$(run_synthesis)
	$(PYTHON) flow/cell_counts.py $(UNIT_DIR)/$(TOP).v --lef $(SYNTH_LEFS) > $(UNIT_DIR)/units.txt

# Layout through the stock flow, with the base's settings unless a stepping of its own names others
FLOW_CONFIG    ?= flow/config.mk
VARIANT_INPUTS ?=
FLOW_VARS = CIANJUR_BUILD=$(abspath $(BUILD)) FLOW_SDC=$(abspath $(FUNC_SDC)) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)"
FLOORPLAN_INPUTS := flow/config.mk flow/floorplan.py flow/lefdef.py flow/macros.tcl flow/macro_procs.tcl flow/pins.tcl \
  flow/pdn.tcl flow/scan_swap.tcl flow/pre_floorplan.tcl flow/post_floorplan.tcl flow/post_pdn.tcl flow/supply_check.tcl \
  $(VARIANT_INPUTS)
PLACE_INPUTS := flow/spares.tcl flow/scan_stitch.tcl flow/post_global_place.tcl flow/post_detail_place.tcl

$(STAMP_DIR)/floorplan: $(STAMP_DIR)/synth FORCE
	@$(STAMP) $@ $(STAMP_DIR)/synth $(FLOORPLAN_INPUTS) --var "DONT_USE=$(LAYOUT_DONT_USE)"

$(RESULTS)/2_floorplan.odb: $(SYNTH_DIR)/$(TOP).v $(STAMP_DIR)/floorplan
	rm -rf $(RESULTS) $(LOGS) $(REPORTS) && mkdir -p $(RESULTS)
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_DIR)/$(TOP).v --lef $(SYNTH_LEFS) --out $(FLOW_DIR)
	cp $(SYNTH_DIR)/$(TOP).v $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT_MAKE) $(FLOW_VARS) do-1_synth do-floorplan
	$(check_layout_logs) $(LOGS)/1_synth.log $(LOGS)/2_*.log

floorplan: $(RESULTS)/2_floorplan.odb

$(STAMP_DIR)/place: $(STAMP_DIR)/floorplan FORCE
	@$(STAMP) $@ $(STAMP_DIR)/floorplan $(PLACE_INPUTS)

$(FLOW_DIR)/placed.def: $(RESULTS)/2_floorplan.odb $(STAMP_DIR)/place
	rm -f $@ $(RESULTS)/3_*
	$(LAYOUT_MAKE) $(FLOW_VARS) do-place
	$(check_layout_logs) $(LOGS)/3_*.log
	cp $(RESULTS)/3_place.def $@

place: $(FLOW_DIR)/placed.def

# Clock tree, with the SRAM clock pins on the register tree
CTS_INPUTS := flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl flow/clock_report.tcl flow/test_hold.tcl $(SDC_DIR)/shift.sdc

$(STAMP_DIR)/cts: $(STAMP_DIR)/place FORCE
	@$(STAMP) $@ $(STAMP_DIR)/place $(CTS_INPUTS)

$(RESULTS)/4_cts.odb: $(FLOW_DIR)/placed.def $(STAMP_DIR)/cts
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(LAYOUT_MAKE) $(FLOW_VARS) do-4_1_cts
	$(LAYOUT_MAKE) $(FLOW_VARS) CIANJUR_SHIFT_SDC=$(abspath $(SDC_DIR)/shift.sdc) \
	  RUN_SCRIPT=$(abspath flow/test_hold.tcl) RUN_LOG_NAME_STEM=4_2_test_hold run > /dev/null
	cp $(RESULTS)/4_2_test_hold.odb $(RESULTS)/4_cts.odb
	$(check_layout_logs) $(LOGS)/4_*.log

cts: $(RESULTS)/4_cts.odb

# Global route, which must end without overflow before detailed routing starts, detailed route, filler cells,
# and a timing ECO on the extracted wires where a check still fails
ROUTE_INPUTS := flow/route.mk flow/eco.tcl flow/layer_rc.tcl

$(STAMP_DIR)/route: $(STAMP_DIR)/cts FORCE
	@$(STAMP) $@ $(STAMP_DIR)/cts $(ROUTE_INPUTS)

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(STAMP_DIR)/route
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(LAYOUT_MAKE) $(FLOW_VARS) do-5_1_grt
	$(check_layout_logs) $(LOGS)/5_1_grt.log
	$(LAYOUT_MAKE) $(FLOW_VARS) do-5_2_route do-5_3_fillcell do-5_route.sdc
	$(LAYOUT_MAKE) $(FLOW_VARS) RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco run > /dev/null
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	grep "^eco:" $(LOGS)/5_4_eco.log
	$(check_layout_logs) $(LOGS)/5_*.log

route: $(RESULTS)/5_route.odb

# Final report, DEF and the GDS with the macros' empty cells allowed
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	rm -f $(RESULTS)/6_*
	$(LAYOUT_MAKE) $(FLOW_VARS) do-finish
	$(LAYOUT_MAKE) $(FLOW_VARS) do-gds
	$(check_layout_logs) $(LOGS)/6_report.log

$(RESULTS)/6_final.def: $(RESULTS)/6_final.gds

final: $(RESULTS)/6_final.gds

# Hand-off views: parasitics extracted as sign-off extracts them, each corner's Liberty in a session of its own,
# and a stand-alone SDC for each mode and corner
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/full/report.json
HANDOFF_MODES   := func shift capture
HANDOFF_WRITERS := make handoff and make b0-handoff
FAST_GROUPS := $(subst _SS_,_FF_,$(SLOW_GROUPS))
MACRO_LIBS  := $(LIB_DIR)/fakeram7_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib
VIEW_LIBS_slow := $(foreach vt,RVT LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(SLOW_GROUPS)))) $(MACRO_LIBS)
VIEW_LIBS_fast := $(foreach vt,RVT LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(FAST_GROUPS)))) $(MACRO_LIBS)
HANDOFF_INPUTS := flow/handoff.tcl flow/handoff_spef.tcl flow/handoff_sdc.py flow/handoff_arrival.tcl checks/handoff_views.py \
  checks/handoff_timing.py checks/handoff_timing.tcl $(foreach mode,$(HANDOFF_MODES),$(SDC_DIR)/$(mode).sdc)

# Read or time the hand-off SDCs with the hand-off netlist: view folder, SDC folder, log folder, then options
HANDOFF_TIMING = $(PYTHON) checks/handoff_timing.py --netlist $(1)/$(TOP).v --sdc-dir $(2) --top $(TOP) \
  --modes $(HANDOFF_MODES) --slow-libs $(VIEW_LIBS_slow) --fast-libs $(VIEW_LIBS_fast) --sta $(STA) --out $(3)

# Write and check the views of one routed layout: results folder, view folder, top-level RTL
define write_handoff
	mkdir -p $(2)/logs
	rm -f $(2)/$(TOP)_*.sdc $(2)/$(TOP).spef
	HANDOFF_DEF=$(1)/6_final.def HANDOFF_SPEF=$(2)/$(TOP).spef openroad -no_splash -exit flow/handoff_spef.tcl \
	  > $(2)/logs/spef.log 2>&1 || { tail -20 $(2)/logs/spef.log; exit 1; }
	grep "^handoff_spef:" $(2)/logs/spef.log
	$(PYTHON) flow/handoff_sdc.py --run "openroad -no_splash -exit" --check-log "$(check_layout_logs)" \
	  --layout $(1)/6_final.def --spef $(2)/$(TOP).spef \
	  --slow-libs $(VIEW_LIBS_slow) --fast-libs $(VIEW_LIBS_fast) --sdc-dir $(SDC_DIR) --modes $(HANDOFF_MODES) \
	  --top $(TOP) --writers "$(HANDOFF_WRITERS)" --out $(2)
	for corner in slow fast; do \
	  libs="$(VIEW_LIBS_slow)"; test $$corner = slow || libs="$(VIEW_LIBS_fast)"; \
	  HANDOFF_CORNER=$$corner HANDOFF_LIBS="$$libs" HANDOFF_DIR=$(2) \
	    HANDOFF_ODB=$(1)/6_final.odb HANDOFF_SPEF=$(2)/$(TOP).spef HANDOFF_SDC=$(2)/$(TOP)_func_$$corner.sdc \
	    $(run_layout_script) flow/handoff.tcl > $(2)/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(2)/logs/views_$$corner.log; exit 1; }; \
	done
	cp $(1)/6_final.gds $(2)/$(TOP).gds
	cp $(1)/6_final.v $(2)/$(TOP).v
	$(PYTHON) checks/handoff_views.py --views $(2) --rtl $(3) --top $(TOP) --modes $(HANDOFF_MODES) \
	  --sdc-read "$(call HANDOFF_TIMING,$(2),$(2),$(2)/logs/sdc_read) --name sdc-read"
	ls -l $(2)
endef

handoff: $(RESULTS)/6_final.gds $(HANDOFF_INPUTS)
	$(call write_handoff,$(RESULTS),$(HANDOFF_DIR),rtl/$(TOP).sv)

# Worst slack of each hand-off SDC at the slow and fast corners and the checks that it times, beside sign-off's
check-handoff-timing:
	$(call HANDOFF_TIMING,$(HANDOFF_DIR),$(HANDOFF_DIR),$(HANDOFF_DIR)/logs/timing) --spef $(HANDOFF_DIR)/$(TOP).spef \
	  --signoff $(HANDOFF_SIGNOFF)

# Show both checks failing: a pin moved to the west edge in a copy of the LEF, a source of a missing file, the
# fast corner timed with the SDC that was moved by the slow corner's arrival, and a shift SDC that leaves the clock
# gates' SE pins held at 1
HANDOFF_CASES = $(HANDOFF_DIR)/cases

check-handoff-bad:
	mkdir -p $(HANDOFF_CASES)
	sed -E -f $(CHECK_CASES)/lef_pin_moved_west.sed $(HANDOFF_DIR)/$(TOP).lef > $(HANDOFF_CASES)/pin_moved_west.lef
	$(PYTHON) checks/handoff_views.py --views $(HANDOFF_DIR) --rtl rtl/$(TOP).sv --top $(TOP) --modes $(HANDOFF_MODES) \
	  --lef $(HANDOFF_CASES)/pin_moved_west.lef --sdc-read true > $(HANDOFF_CASES)/pin_moved_west.log; test $$? -eq 1
	grep "^FAIL lef edges: pf_valid is not on the east edge" $(HANDOFF_CASES)/pin_moved_west.log
	@echo "check-handoff-bad: the view check fails with pf_valid on the west edge of the LEF, as it must"
	mkdir -p $(HANDOFF_CASES)/missing_source
	sed -E -f $(CHECK_CASES)/sdc_missing_source.sed $(HANDOFF_DIR)/$(TOP)_func_slow.sdc \
	  > $(HANDOFF_CASES)/missing_source/$(TOP)_func_slow.sdc
	$(call HANDOFF_TIMING,$(HANDOFF_DIR),$(HANDOFF_CASES)/missing_source,$(HANDOFF_CASES)/missing_source) --modes func \
	  --corners slow --spef $(HANDOFF_DIR)/$(TOP).spef --signoff $(HANDOFF_SIGNOFF) > $(HANDOFF_CASES)/missing_source.log; \
	  test $$? -eq 1
	cat $(HANDOFF_CASES)/missing_source.log
	grep "func slow: handoff timing: ERROR reading .*couldn't read file" $(HANDOFF_CASES)/missing_source.log
	@echo "check-handoff-bad: the timing check fails on an SDC that sources a missing file, as it must"
	mkdir -p $(HANDOFF_CASES)/swapped_corner
	cp $(HANDOFF_DIR)/$(TOP)_func_slow.sdc $(HANDOFF_CASES)/swapped_corner/$(TOP)_func_fast.sdc
	$(call HANDOFF_TIMING,$(HANDOFF_DIR),$(HANDOFF_CASES)/swapped_corner,$(HANDOFF_CASES)/swapped_corner) --modes func \
	  --corners fast --spef $(HANDOFF_DIR)/$(TOP).spef --signoff $(HANDOFF_SIGNOFF) > $(HANDOFF_CASES)/swapped_corner.log; \
	  test $$? -eq 1
	cat $(HANDOFF_CASES)/swapped_corner.log
	grep "handoff timing: func setup at fast is .* against sign-off's" $(HANDOFF_CASES)/swapped_corner.log
	@echo "check-handoff-bad: the timing check fails at FF on the SDC moved by the SS arrival, as it must"
	mkdir -p $(HANDOFF_CASES)/gates_held
	grep "^set_logic_dc .*lib_pin_name == SE" $(HANDOFF_DIR)/$(TOP)_shift_slow.sdc
	sed -E -f $(CHECK_CASES)/sdc_gates_held.sed $(HANDOFF_DIR)/$(TOP)_shift_slow.sdc \
	  > $(HANDOFF_CASES)/gates_held/$(TOP)_shift_slow.sdc
	$(call HANDOFF_TIMING,$(HANDOFF_DIR),$(HANDOFF_CASES)/gates_held,$(HANDOFF_CASES)/gates_held) --modes shift \
	  --corners slow --spef $(HANDOFF_DIR)/$(TOP).spef --signoff $(HANDOFF_SIGNOFF) > $(HANDOFF_CASES)/gates_held.log; \
	  test $$? -eq 1
	cat $(HANDOFF_CASES)/gates_held.log
	grep "handoff timing: shift hold checks at slow: .* timed against sign-off's" $(HANDOFF_CASES)/gates_held.log
	@echo "check-handoff-bad: the timing check fails on a shift SDC that leaves the clock gates held, as it must"

# Whole sign-off of the routed layout, the project's own checks and the hand-off views, then the same for B0, B1, C0 and C1
SIGNOFF_ARGS ?=

signoff: final
	status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full || status=1; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  $(MAKE) --no-print-directory listed-misses listed-misses-bad check-reg-workaround check-reg-workaround-bad || status=1; \
	  $(MAKE) --no-print-directory handoff check-handoff-timing check-handoff-bad || status=1; \
	  $(MAKE) --no-print-directory b0-signoff || status=1; \
	  $(MAKE) --no-print-directory b0-handoff b0-check-handoff-timing || status=1; \
	  $(MAKE) --no-print-directory b1-signoff || status=1; \
	  $(MAKE) --no-print-directory b1-handoff b1-check-handoff-timing || status=1; \
	  $(MAKE) --no-print-directory c0-signoff || status=1; \
	  $(MAKE) --no-print-directory c0-handoff c0-check-handoff-timing c0-check-handoff-bad || status=1; \
	  $(MAKE) --no-print-directory c1-signoff || status=1; \
	  $(MAKE) --no-print-directory c1-handoff c1-check-handoff-timing c1-check-handoff-bad || status=1; \
	  exit $$status

# Timing groups alone, between layouts
signoff-timing: final
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out $(BUILD)/signoff/timing

# Continuous integration: synthesis through global placement with scan and spares, then the checks
ci-place: place check-floorplan
	$(PYTHON) flow/place_report.py $(REPORTS) $(FLOW_DIR)

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(FLOW_DIR)/placed.def
	$(PYTHON) flow/check_floorplan.py --def $(FLOW_DIR)/placed.def --lef $(SYNTH_LEFS) \
	  --chains $(REPORTS)/scan_chains.txt --config flow/config.mk --floorplan $(FLOW_DIR)/floorplan.json

# Show the check failing on the placed layout less the spare NAND2 that the case names
check-floorplan-bad: $(FLOW_DIR)/placed.def
	mkdir -p $(FLOW_DIR)/cases
	grep -v -F -f tests/cases/floorplan/missing_spare.txt $(FLOW_DIR)/placed.def > $(FLOW_DIR)/cases/missing_spare.def
	$(PYTHON) flow/check_floorplan.py --def $(FLOW_DIR)/cases/missing_spare.def --lef $(SYNTH_LEFS) \
	  --chains $(REPORTS)/scan_chains.txt --config flow/config.mk --floorplan $(FLOW_DIR)/floorplan.json \
	  > $(FLOW_DIR)/cases/missing_spare.log; test $$? -eq 1
	grep "FAIL spare distances" $(FLOW_DIR)/cases/missing_spare.log
	@echo "check-floorplan-bad: the check fails on a layout with one spare NAND2 removed, as it must"
	$(PYTHON) tests/cases/floorplan/grown_netlist.py --netlist $(SYNTH_DIR)/$(TOP).v --flops 400 \
	  --out $(FLOW_DIR)/cases/grown_netlist.v
	$(PYTHON) flow/floorplan.py --netlist $(FLOW_DIR)/cases/grown_netlist.v --lef $(SYNTH_LEFS) \
	  --out $(FLOW_DIR)/cases/grown_netlist > $(FLOW_DIR)/cases/grown_netlist.log; test $$? -eq 1
	grep "FAIL the netlist needs" $(FLOW_DIR)/cases/grown_netlist.log
	@echo "check-floorplan-bad: the outline generator stops on a netlist with 400 more flops, as it must"

# Prove the last netlist of the CI flow equal to the RTL
EQUIV_NETLIST := $(RESULTS)/3_place.v
EQUIV_LIBS    := $(foreach vt,RVT LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(SLOW_GROUPS)))) \
                 $(LIB_DIR)/fakeram7_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib

equiv: $(FLOW_DIR)/placed.def
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(run_equiv_reference)
	$(run_equiv)

# Picture of the placed layout
image: $(FLOW_DIR)/placed.def
	IMAGE_DEF=$(FLOW_DIR)/placed.def IMAGE_PNG=$(FLOW_DIR)/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/layout_image.tcl > $(FLOW_DIR)/image.log 2>&1
	@echo "image: $(FLOW_DIR)/placed.png"

# Small picture of a routed layout, reduced to 32 colours for the run records
IMAGE_DEF_routed := $(RESULTS)/6_final.def
IMAGE_DEF_b0     := $(FLOW_DIR)/results/asap7/$(TOP)/b0/6_final.def

image-%:
	IMAGE_DEF=$(IMAGE_DEF_$*) IMAGE_PNG=$(FLOW_DIR)/$*_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/layout_image.tcl > $(FLOW_DIR)/image_$*.log 2>&1
	convert $(FLOW_DIR)/$*_full.png -colors 32 -strip PNG8:$(FLOW_DIR)/$*.png
	@echo "image: $(FLOW_DIR)/$*.png"

# README picture: the routed layout's cells coloured by top-level unit, with the macros named
IMAGE_TITLE ?= cianjur_pf, placed cells by unit, commit $(shell git rev-parse --short HEAD)

image-units: $(RESULTS)/6_final.def
	$(PYTHON) flow/unit_image.py --def $(RESULTS)/6_final.def --lef $(SYNTH_LEFS) --out $(FLOW_DIR)/units.png \
	  --title "$(IMAGE_TITLE)"

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQUIV_DIR)

FORCE:

# Own sign-off scripts for what the sign-off command does not measure
-include checks/checks.mk
include eco/eco.mk
include eco/b1.mk
include c0/c0.mk
include c1/c1.mk
include c1/measure.mk

# Continuous integration: the README's test command, four steps at a time
SIGNOFF_CONFIG := signoff/$(TOP).toml
CI_CHECKS      := lock,design,bench,coverage,mutants
CI_JOBS        := 4
CI_LEVELS      := b0 b1 c0 c1
CI_BAD         := ci-bad-c1-bench ci-bad-c0-early ci-bad-c1-early

ci:
	$(MAKE) --no-print-directory -j$(CI_JOBS) --output-sync=target ci-steps
	@echo "CI: every step passed"

ci-steps: model-test ci-signoff ci-c1-signoff ci-place check-floorplan-bad equiv ci-early \
  $(addprefix ci-early-,$(CI_LEVELS)) c1-equiv-registers $(CI_BAD)

model-test:
	$(PYTHON) model/test_model.py

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci

# Bench of the delivered stepping, whose runs include every B0 and B1 run, beside C0 on random traffic
ci-c1-signoff: $(C1_DIR)/design.json $(C1_SIDE_COPY)
	signoff run signoff/$(TOP)_c1.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci_c1

# Early constraint checks: the base on its placed DEF, every later level on its synthesized netlist
ci-early: $(FLOW_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def --out $(BUILD)/signoff/early

ci-early-b0: $(B0_DIR)/synth/$(TOP).v
ci-early-b1: $(B1_DIR)/synth/$(TOP).v
ci-early-c0: c0-synth
ci-early-c1: c1-synth

$(addprefix ci-early-,$(CI_LEVELS)): ci-early-%:
	signoff run signoff/$(TOP)_$*.toml --early $(BUILD)/$*/synth/$(TOP).v --out $(BUILD)/signoff/early_$*

# Show the added steps failing in a copy of the project: C1's bench with B0's credit reserve planted at two,
# and C0's and C1's early checks with a C0 constraint that matches no port
CI_CASE_DIR := $(BUILD)/cases/ci

define ci_case
	rm -rf $(CI_CASE_DIR)/$(1) && mkdir -p $(CI_CASE_DIR)/$(1)/source $(CI_CASE_DIR)/$(1)/build
	git ls-files -z | xargs -0 cp --parents -t $(CI_CASE_DIR)/$(1)/source
	ln -s $(abspath $(CI_CASE_DIR)/$(1)/build) $(CI_CASE_DIR)/$(1)/source/build
	patch -s -d $(CI_CASE_DIR)/$(1)/source -p1 < tests/cases/ci/$(2).patch
	cd $(CI_CASE_DIR)/$(1)/source && $(MAKE) --no-print-directory $(3) > ../run.log 2>&1; test $$? -ne 0
	grep -E "^(FAIL|ERROR)" $(CI_CASE_DIR)/$(1)/run.log
	grep -q -E "$(4)" $(CI_CASE_DIR)/$(1)/run.log
	@echo "ci-bad: $(firstword $(3)) fails with $(2).patch, as it must"
endef

ci-bad: $(CI_BAD)

ci-bad-c1-bench:
	$(call ci_case,c1_bench,b0_two_credits,ci-c1-signoff CI_CHECKS=bench,^FAIL +bench)

ci-bad-c0-early:
	$(call ci_case,c0_early,c0_unmatched_port,ci-early-c0,^FAIL +(sdc|constrained))

ci-bad-c1-early:
	$(call ci_case,c1_early,c0_unmatched_port,ci-early-c1,^FAIL +(sdc|constrained))

.PHONY: ci ci-steps model-test ci-signoff ci-c1-signoff ci-early $(addprefix ci-early-,$(CI_LEVELS)) ci-bad $(CI_BAD)
