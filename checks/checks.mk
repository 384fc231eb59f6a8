# Own sign-off checks

include tools/sim.mk

CHECKS_DIR    := $(BUILD)/checks
CASES_DIR     := $(CHECKS_DIR)/cases
CHECK_CASES   := tests/cases/checks
CHECK_THREADS := 4
CHECK_SEED    ?= 1
VERILATOR     ?= verilator
STA           ?= sta

# Final layout, and the chains that placement stitched
FINAL_NETLIST ?= $(RESULTS)/6_final.v
FINAL_DEF     ?= $(RESULTS)/6_final.def
FINAL_SPEF    ?= $(RESULTS)/6_final.spef
SCAN_CHAINS   ?= $(REPORTS)/scan_chains.txt
FLOORPLAN_JSON ?= $(FLOW_DIR)/floorplan.json

# Placed layout, for a stepping that holds its spares to the distances before the clock tree as well
PLACED_DEF     ?= $(FLOW_DIR)/placed.def
PLACED_NETLIST ?= $(RESULTS)/3_place.v

# Figures that a stepping with a floorplan or clock of its own sets: the core clock period in ns, the layout
# settings in reading order and the planned orientations of correlation ways 0 to 7
CHECK_PERIOD_NS  ?= 1.111
FLOORPLAN_CONFIG ?= flow/config.mk
WAY_ORIENTATIONS ?= FN N FN N FN N FN N

# Cell functions from the typical libraries of every threshold
CELL_GROUPS  := AO_%_TT_nldm_211120.lib.gz INVBUF_%_TT_nldm_220122.lib.gz OA_%_TT_nldm_211120.lib.gz \
                SEQ_%_TT_nldm_220123.lib SIMPLE_%_TT_nldm_211120.lib.gz
CELL_LIBS    := $(foreach vt,RVT LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(CELL_GROUPS))))
CELL_MODELS  := $(CHECKS_DIR)/cells.v
MACRO_MODELS := macros/fakeram7_128x64.sv macros/fakeregfile_64x64.sv

# Liberty of each corner for the clock tree
CLOCK_GROUPS := "asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz" "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz" \
                "asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz" "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib" \
                "asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz"
CLOCK_MACROS := $(LIB_DIR)/fakeram7_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib

OWN_CHECKS := check-scan-shift check-four-state check-clock-tree check-slvt check-outline check-spares

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS)) check-spares-placed check-spares-placed-bad \
  check-pins check-pins-bad listed-misses listed-misses-bad check-reg-reset check-reg-workaround check-reg-workaround-bad

# Bench runs that fail on the released RTL, each with a row of its check's name in signoff/pending
LISTED_MISSES := check-reg-reset
PENDING       := signoff/pending

# Run every check, and fail at the end if any failed
own-checks:
	@failed=; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "own checks: FAIL$$failed"; exit 1; fi; echo "own checks: PASS"

own-checks-bad: $(addsuffix -bad,$(OWN_CHECKS))
	@echo "own checks: every check failed on its bad case"

# Run each listed miss: it must still fail and keep its row. One that passes must leave the list.
listed-misses:
	@failed=; for check in $(LISTED_MISSES); do \
	  mkdir -p $(CHECKS_DIR); $(MAKE) --no-print-directory $$check > $(CHECKS_DIR)/$$check.log 2>&1; status=$$?; \
	  cat $(CHECKS_DIR)/$$check.log; if [ $$status -eq 0 ]; then \
	    echo "listed misses: $$check passes, so it must leave LISTED_MISSES and $(PENDING)"; failed="$$failed $$check"; \
	  elif ! grep -q "^FAIL $$check: BENCH FAIL" $(CHECKS_DIR)/$$check.log; then \
	    echo "listed misses: $$check did not run to its end"; failed="$$failed $$check"; \
	  elif grep -q "^$$check " $(PENDING); then echo "listed misses: $$check fails, as $(PENDING) lists it"; \
	  else echo "listed misses: $$check fails and $(PENDING) has no row for it"; failed="$$failed $$check"; fi; \
	  done; if [ -n "$$failed" ]; then echo "listed misses: FAIL$$failed"; exit 1; fi; echo "listed misses: OPEN $(LISTED_MISSES)"

# Show the listed misses failing without their rows
listed-misses-bad:
	mkdir -p $(CASES_DIR)
	$(MAKE) --no-print-directory listed-misses PENDING=/dev/null > $(CASES_DIR)/listed_misses.log 2>&1; test $$? -ne 0
	grep "check-reg-reset fails and /dev/null has no row for it" $(CASES_DIR)/listed_misses.log
	@echo "listed-misses-bad: a listed miss without its row in the pending list fails, as it must"

# Run a check on a bad case: check name, log, command. It must fail, with the reason given.
define expect_failure
	mkdir -p $(CASES_DIR)
	$(3) > $(2) 2>&1; status=$$?; tail -n 30 $(2); test $$status -ne 0 && grep -q "^FAIL $(1)$$" $(2)
endef

$(CELL_MODELS): checks/cell_models.py
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) checks/cell_models.py --liberty $(CELL_LIBS) --out $@

# Scan shift through every chain of the final netlist
SCAN_SHIFT = $(PYTHON) checks/scan_shift.py --chains $(SCAN_CHAINS) --cells $(CELL_MODELS) --macros $(MACRO_MODELS) \
  --bench checks/scan_shift_tb.sv --verilator $(VERILATOR) --threads $(CHECK_THREADS) --seed $(CHECK_SEED)

check-scan-shift: $(CELL_MODELS)
	$(SCAN_SHIFT) --netlist $(FINAL_NETLIST) --out $(CHECKS_DIR)/scan_shift

# Cut the scan enable of one flop in a copy of the netlist
check-scan-shift-bad: $(CELL_MODELS)
	mkdir -p $(CASES_DIR)
	sed -E -f $(CHECK_CASES)/scan_enable_cut.sed $(FINAL_NETLIST) > $(CASES_DIR)/scan_enable_cut.v
	$(call expect_failure,check-scan-shift,$(CASES_DIR)/scan_enable_cut.log,\
	  $(SCAN_SHIFT) --netlist $(CASES_DIR)/scan_enable_cut.v --out $(CASES_DIR)/scan_shift)
	grep -E "^shift: chain [0-9]+ failed" $(CASES_DIR)/scan_enable_cut.log
	@echo "check-scan-shift-bad: the shift fails with one scan enable cut, as it must"

# Four-state simulation of the RTL, from reset of both domains and of each alone
FOUR_STATE = $(PYTHON) checks/four_state.py

define four_state_files
	mkdir -p $(2)
	printf '%s\n' $(1) $(MACRO_MODELS) $(CELL_MODELS) checks/four_state_tb.sv +clk_period_ns=$(CHECK_PERIOD_NS) > $(2)/files.f
endef

check-four-state: $(CELL_MODELS)
	$(call four_state_files,$(RTL_FILES),$(CHECKS_DIR)/four_state)
	$(call run_four_state,$(CHECKS_DIR)/four_state/files.f,four_state_tb,$(CHECK_SEED),$(CHECKS_DIR)/four_state/rtl.log)
	$(call four_state_files,$(FINAL_NETLIST),$(CHECKS_DIR)/four_state/netlist)
	$(call run_four_state_netlist,$(CHECKS_DIR)/four_state/netlist/files.f,four_state_tb,$(CHECK_SEED),$(CHECKS_DIR)/four_state/netlist.log)
	$(FOUR_STATE) --name check-four-state --log RTL=$(CHECKS_DIR)/four_state/rtl.log \
	  --log netlist=$(CHECKS_DIR)/four_state/netlist.log

# Take the queue's occupancy out of reset in a copy of the RTL, which a stepping keeps in a folder of its own
RTL_DIR = $(patsubst %/,%,$(dir $(firstword $(RTL_FILES))))

check-four-state-bad: $(CELL_MODELS)
	rm -rf $(CASES_DIR)/four_state && mkdir -p $(CASES_DIR)/four_state
	cp -r $(RTL_DIR) $(CASES_DIR)/four_state/rtl
	patch -s -p1 -d $(CASES_DIR)/four_state < $(CHECK_CASES)/queue_without_reset.patch
	$(call four_state_files,$(addprefix $(CASES_DIR)/four_state/rtl/,$(notdir $(RTL_FILES))),$(CASES_DIR)/four_state)
	$(call run_four_state,$(CASES_DIR)/four_state/files.f,four_state_tb,$(CHECK_SEED),$(CASES_DIR)/four_state/rtl.log)
	$(call expect_failure,check-four-state,$(CASES_DIR)/four_state.log,\
	  $(FOUR_STATE) --name check-four-state --log RTL=$(CASES_DIR)/four_state/rtl.log)
	grep -q "pf_valid x" $(CASES_DIR)/four_state.log
	@echo "check-four-state-bad: pf_valid is unknown with the queue out of reset, as it must be"

# Clock arrivals at every sink, at each corner, with the extracted parasitics
CLOCK_TREE = $(PYTHON) checks/clock_tree.py --netlist $(FINAL_NETLIST) --spef $(FINAL_SPEF) --lib-dir $(LIB_DIR) \
  --groups $(CLOCK_GROUPS) --macros $(CLOCK_MACROS) --script checks/clock_tree.tcl --sta $(STA) \
  --period-ns $(CHECK_PERIOD_NS)

check-clock-tree:
	$(CLOCK_TREE) --out $(CHECKS_DIR)/clock_tree

# Delay one SRAM's clock by 150 ps
check-clock-tree-bad:
	$(call expect_failure,check-clock-tree,$(CASES_DIR)/sram_clock_detour.log,\
	  $(CLOCK_TREE) --case $(CHECK_CASES)/sram_clock_detour.tcl --out $(CASES_DIR)/clock_tree)
	grep -q "^clock tree: TT skew" $(CASES_DIR)/sram_clock_detour.log
	@echo "check-clock-tree-bad: the skew fails with one SRAM clock 150 ps late, as it must"

# SLVT share of the final netlist
check-slvt:
	$(PYTHON) checks/slvt.py --netlist $(FINAL_NETLIST)

# Turn the AO and OA cells to SLVT in a copy
check-slvt-bad:
	mkdir -p $(CASES_DIR)
	sed -E -f $(CHECK_CASES)/slvt_swap.sed $(FINAL_NETLIST) > $(CASES_DIR)/slvt_swap.v
	$(call expect_failure,check-slvt,$(CASES_DIR)/slvt_swap.log,$(PYTHON) checks/slvt.py --netlist $(CASES_DIR)/slvt_swap.v)
	@echo "check-slvt-bad: the share fails with the AO and OA cells in SLVT, as it must"

# Floorplan check on a DEF, kept whatever it finds: DEF, log
define floorplan_log
	mkdir -p $(dir $(2))
	$(PYTHON) flow/check_floorplan.py --def $(1) --lef $(SYNTH_LEFS) --chains $(SCAN_CHAINS) --config $(FLOORPLAN_CONFIG) \
	  --floorplan $(FLOORPLAN_JSON) --way-orientations $(WAY_ORIENTATIONS) > $(2) 2>&1 || true
endef

# A stepping laid out afresh in the fixed die names its synthesized netlist, which must then fit the outline rule
OUTLINE_NETLIST ?=
OUTLINE_RULE = $(if $(OUTLINE_NETLIST),--netlist $(OUTLINE_NETLIST) --lef $(SYNTH_LEFS) --rule-out $(CHECKS_DIR)/outline_rule)

# Outline, utilization and pins of the final layout, failing on any item that the floorplan check fails
check-outline:
	$(call floorplan_log,$(FINAL_DEF),$(CHECKS_DIR)/floorplan.log)
	$(PYTHON) checks/outline.py --def $(FINAL_DEF) --floorplan-log $(CHECKS_DIR)/floorplan.log $(OUTLINE_RULE)

# Move pf_valid to the west edge in a copy
check-outline-bad:
	mkdir -p $(CASES_DIR)
	sed -E -f $(CHECK_CASES)/pin_moved_west.sed $(FINAL_DEF) > $(CASES_DIR)/pin_moved_west.def
	$(call floorplan_log,$(CASES_DIR)/pin_moved_west.def,$(CASES_DIR)/pin_moved_west_floorplan.log)
	$(call expect_failure,check-outline,$(CASES_DIR)/pin_moved_west.log,\
	  $(PYTHON) checks/outline.py --def $(CASES_DIR)/pin_moved_west.def --floorplan-log $(CASES_DIR)/pin_moved_west_floorplan.log)
	grep -q "^outline: pin edges failed" $(CASES_DIR)/pin_moved_west.log
	@echo "check-outline-bad: the pin edges fail with pf_valid on the west edge, as they must"
	$(call scan_net_fault,link_cut,chain links: .* is fed by nothing)
	$(call scan_net_fault,link_inverted,chain links: .* inverted)
	$(call scan_net_fault,enable_tied,scan enable: .* from .* L$$)
	$(call scan_net_fault,enable_inverted,scan enable: .* 1 inverted)
	@echo "check-outline-bad: the outline fails with a scan link cut or inverted and with a scan enable tied low or inverted, as it must"
	$(if $(OUTLINE_NETLIST),$(outline_rule_fault))

# Grow the synthesized netlist by 400 flops and see the outline rule fail on it
define outline_rule_fault
	$(PYTHON) tests/cases/floorplan/grown_netlist.py --netlist $(OUTLINE_NETLIST) --flops 400 \
	  --out $(CASES_DIR)/grown_netlist.v
	$(call floorplan_log,$(FINAL_DEF),$(CASES_DIR)/grown_netlist_floorplan.log)
	$(call expect_failure,check-outline,$(CASES_DIR)/grown_netlist.log,\
	  $(PYTHON) checks/outline.py --def $(FINAL_DEF) --floorplan-log $(CASES_DIR)/grown_netlist_floorplan.log \
	  --netlist $(CASES_DIR)/grown_netlist.v --lef $(SYNTH_LEFS) --rule-out $(CASES_DIR)/outline_rule)
	grep -q "^outline: rule: the outline generator stopped" $(CASES_DIR)/grown_netlist.log
	@echo "check-outline-bad: the outline rule fails on the synthesized netlist with 400 more flops, as it must"
endef

# Plant one scan net fault in a copy of the final layout and see the outline fail on it: case, message
define scan_net_fault
	$(PYTHON) $(CHECK_CASES)/scan_net_fault.py --def $(FINAL_DEF) --case $(1) --out $(CASES_DIR)/scan_$(1).def
	$(call floorplan_log,$(CASES_DIR)/scan_$(1).def,$(CASES_DIR)/scan_$(1)_floorplan.log)
	$(call expect_failure,check-outline,$(CASES_DIR)/scan_$(1).log,\
	  $(PYTHON) checks/outline.py --def $(CASES_DIR)/scan_$(1).def --floorplan-log $(CASES_DIR)/scan_$(1)_floorplan.log)
	grep -E "^outline: floorplan item $(2)" $(CASES_DIR)/scan_$(1).log
endef

# Spare cells of the final layout
check-spares:
	$(call floorplan_log,$(FINAL_DEF),$(CHECKS_DIR)/floorplan.log)
	$(PYTHON) checks/spares.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) --floorplan-log $(CHECKS_DIR)/floorplan.log

# Take one spare flop out of its chain in a copy of the netlist
check-spares-bad:
	$(call floorplan_log,$(FINAL_DEF),$(CHECKS_DIR)/floorplan.log)
	mkdir -p $(CASES_DIR)
	sed -E -f $(CHECK_CASES)/spare_flop_unlinked.sed $(FINAL_NETLIST) > $(CASES_DIR)/spare_flop_unlinked.v
	$(call expect_failure,check-spares,$(CASES_DIR)/spare_flop_unlinked.log,\
	  $(PYTHON) checks/spares.py --netlist $(CASES_DIR)/spare_flop_unlinked.v --chains $(SCAN_CHAINS) \
	  --floorplan-log $(CHECKS_DIR)/floorplan.log)
	grep -q "spare_flop_1_1 is not linked into a chain" $(CASES_DIR)/spare_flop_unlinked.log
	@echo "check-spares-bad: the spares fail with one spare flop out of its chain, as they must"
	$(call spare_moved,gated,spare_flop_1_1 is clocked from)
	$(call spare_moved,reg_clk,spare_flop_1_1 is clocked from)
	$(call spare_moved,reg_chain,spare_flop_1_1 is in the reg_clk chain)
	@echo "check-spares-bad: the spares fail with a spare flop behind a clock gate, on reg_clk or in the reg_clk chain, as they must"
	$(PYTHON) $(CHECK_CASES)/scan_net_fault.py --def $(FINAL_DEF) --case link_cut --out $(CASES_DIR)/spares_link_cut.def
	$(call floorplan_log,$(CASES_DIR)/spares_link_cut.def,$(CASES_DIR)/spares_link_cut_floorplan.log)
	$(call expect_failure,check-spares,$(CASES_DIR)/spares_link_cut.log,\
	  $(PYTHON) checks/spares.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) \
	  --floorplan-log $(CASES_DIR)/spares_link_cut_floorplan.log)
	grep -q "chain links failed" $(CASES_DIR)/spares_link_cut.log
	@echo "check-spares-bad: the spares fail on a floorplan log with one scan link cut, as they must"

# Spare cells of the placed layout, before the clock tree and repair move cells
check-spares-placed:
	$(call floorplan_log,$(PLACED_DEF),$(CHECKS_DIR)/floorplan_placed.log)
	$(PYTHON) checks/spares.py --netlist $(PLACED_NETLIST) --chains $(SCAN_CHAINS) \
	  --floorplan-log $(CHECKS_DIR)/floorplan_placed.log --name check-spares-placed

# Take the spare NAND2 that the case names out of a copy of the placed layout
check-spares-placed-bad:
	mkdir -p $(CASES_DIR)
	grep -v -F -f tests/cases/floorplan/missing_spare.txt $(PLACED_DEF) > $(CASES_DIR)/missing_spare.def
	$(call floorplan_log,$(CASES_DIR)/missing_spare.def,$(CASES_DIR)/missing_spare_floorplan.log)
	$(call expect_failure,check-spares-placed,$(CASES_DIR)/missing_spare.log,\
	  $(PYTHON) checks/spares.py --netlist $(PLACED_NETLIST) --chains $(SCAN_CHAINS) \
	  --floorplan-log $(CASES_DIR)/missing_spare_floorplan.log --name check-spares-placed)
	grep -q "^spares: spare distances failed" $(CASES_DIR)/missing_spare.log
	@echo "check-spares-placed-bad: the placed spares fail with one spare NAND2 removed, as they must"

# Pins of the final layout against the base's, for a stepping that must fit the base's slot
PINS_BASE_DEF ?=

check-pins:
	$(PYTHON) checks/pins.py --def $(FINAL_DEF) --base $(PINS_BASE_DEF)

# Move pf_valid to the west edge, and put it on M6, in copies of the final layout
check-pins-bad:
	mkdir -p $(CASES_DIR)
	sed -E -f $(CHECK_CASES)/pin_moved_west.sed $(FINAL_DEF) > $(CASES_DIR)/pins_moved_west.def
	$(call expect_failure,check-pins,$(CASES_DIR)/pins_moved_west.log,\
	  $(PYTHON) checks/pins.py --def $(CASES_DIR)/pins_moved_west.def --base $(PINS_BASE_DEF))
	grep -q "^pins: edges: pf_valid on the west edge, the base's on the east" $(CASES_DIR)/pins_moved_west.log
	sed -E -f $(CHECK_CASES)/pin_layer_changed.sed $(FINAL_DEF) > $(CASES_DIR)/pins_layer_changed.def
	$(call expect_failure,check-pins,$(CASES_DIR)/pins_layer_changed.log,\
	  $(PYTHON) checks/pins.py --def $(CASES_DIR)/pins_layer_changed.def --base $(PINS_BASE_DEF))
	grep -q "^pins: layers: pf_valid on M6, the base's on M4" $(CASES_DIR)/pins_layer_changed.log
	@echo "check-pins-bad: the pins fail with pf_valid on the west edge and with it on M6, as they must"

# Run the spare check on one moved spare flop case: case, expected message
define spare_moved
	$(PYTHON) $(CHECK_CASES)/spare_flop_moved.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) --case $(1) \
	  --out-netlist $(CASES_DIR)/spare_$(1).v --out-chains $(CASES_DIR)/spare_$(1)_chains.txt
	$(call expect_failure,check-spares,$(CASES_DIR)/spare_$(1).log,\
	  $(PYTHON) checks/spares.py --netlist $(CASES_DIR)/spare_$(1).v --chains $(CASES_DIR)/spare_$(1)_chains.txt \
	  --floorplan-log $(CHECKS_DIR)/floorplan.log)
	grep -q "$(2)" $(CASES_DIR)/spare_$(1).log
endef

# One register-port bench run in four states: check name, folder, plusargs
BENCH_PERIOD := 1.111

define reg_bench_run
	mkdir -p $(2)
	{ $(PYTHON) flow/design_files.py $(DESIGN) bench; printf '%s\n' $(MACRO_MODELS) $(CELL_MODELS); } > $(2)/files.f
	$(call run_bench,$(2)/files.f,$(shell $(PYTHON) flow/design_files.py $(DESIGN) bench-top),\
	  $(3) +period_ns=$(BENCH_PERIOD),$(2)/run.log)
	@grep -E "ERROR|BENCH (PASS|FAIL)" $(2)/run.log | tail -8
	@if test "$$(cat $(2)/run.log.status)" = 0 && tail -1 $(2)/run.log | grep -q "^BENCH PASS"; then \
	  echo "PASS $(1)"; \
	elif grep -q "^BENCH FAIL" $(2)/run.log; then echo "FAIL $(1): BENCH FAIL"; exit 1; \
	else tail -5 $(2)/run.log; echo "FAIL $(1): the run ended without BENCH PASS or FAIL"; exit 1; fi
endef

# Register access caught by a core reset, the bench's reg_reset run
REG_RESET_DIR  ?= $(CHECKS_DIR)/reg_reset
REG_RESET_ARGS ?= +test=reg_reset

check-reg-reset: $(CELL_MODELS)
	$(call reg_bench_run,check-reg-reset,$(REG_RESET_DIR),$(REG_RESET_ARGS))

# The erratum's workaround: register accesses kept clear of each core reset
REG_WORKAROUND_DIR ?= $(CHECKS_DIR)/reg_workaround

check-reg-workaround: $(CELL_MODELS)
	$(call reg_bench_run,check-reg-workaround,$(REG_WORKAROUND_DIR),+test=reg_workaround)

# Show the workaround run failing on a copy of the RTL whose core reset leaves HOT_THRESH alone
REG_WORKAROUND_BAD := $(CASES_DIR)/reg_workaround

check-reg-workaround-bad: $(CELL_MODELS)
	rm -rf $(REG_WORKAROUND_BAD) && mkdir -p $(REG_WORKAROUND_BAD)
	cp -r rtl tb $(REG_WORKAROUND_BAD)/
	patch -s -d $(REG_WORKAROUND_BAD) -p1 < tests/cases/faults/core_reset_keeps_hot.patch
	$(PYTHON) eco/b0_design.py --base $(DESIGN) --folder $(REG_WORKAROUND_BAD) --out $(REG_WORKAROUND_BAD)/design.json
	$(MAKE) --no-print-directory check-reg-workaround DESIGN=$(REG_WORKAROUND_BAD)/design.json \
	  REG_WORKAROUND_DIR=$(REG_WORKAROUND_BAD)/run > $(REG_WORKAROUND_BAD)/check.log 2>&1; test $$? -ne 0
	grep "^FAIL check-reg-workaround: BENCH FAIL" $(REG_WORKAROUND_BAD)/check.log
	grep -m1 "HOT_THRESH\|register 08" $(REG_WORKAROUND_BAD)/run/run.log
	@echo "check-reg-workaround-bad: the workaround run fails on RTL whose core reset keeps HOT_THRESH, as it must"
