# C1 against C0, side by side on random traffic

C1_SIDE_DIR  := $(BUILD)/c1/side
C1_SIDE_COPY := $(C1_SIDE_DIR)/c0_$(TOP).sv

# Copy C0's RTL with every module and the package renamed, so that both designs build in one simulation
$(C1_SIDE_COPY): $(C0_DIR)/design.json c1/rename_c0.py
	$(PYTHON) c1/rename_c0.py --design $(C0_DIR)/design.json --out $@

c1-side: $(C1_SIDE_COPY)

# Build and run the bench on a C1 side against the renamed C0, with the C1 side's packages first: check name,
# C1 RTL folder, run folder
C1_RTL_DIR     ?= $(C1_DIR)/rtl
C1_SIDE_BENCH  := c1/side_by_side_tb.sv
C1_SIDE_SEED   ?= 1
C1_SIDE_CYCLES ?= 200000

define side_by_side_run
	@ls $(2)/*.sv > /dev/null || { echo "FAIL $(1): no RTL in $(2)"; exit 1; }
	@echo "$(1): C1 side $(2), C0 side $(C1_SIDE_COPY), seed $(C1_SIDE_SEED), $(C1_SIDE_CYCLES) cycles"
	mkdir -p $(3)
	{ echo --timescale 1ns/1ps; ls $(2)/*.sv | grep '_pkg\.sv$$'; ls $(2)/*.sv | grep -v '_pkg\.sv$$'; \
	  printf '%s\n' $(C1_SIDE_COPY) $(MACRO_MODELS) $(CELL_MODELS) $(C1_SIDE_BENCH); } > $(3)/files.f
	$(call run_two_state_bench,$(3)/files.f,side_by_side_tb,$(3),\
	  +seed=$(C1_SIDE_SEED) +cycles=$(C1_SIDE_CYCLES) +period_ns=$(C0_PERIOD),$(3)/run.log)
	@grep -E "^side by side:|BENCH (PASS|FAIL)" $(3)/run.log | tail -6
endef

# Run the check. The simulator closes the log with report lines of its own, each starting with a dash, so the
# verdict is the last line before them.
C1_SIDE_RUN := $(C1_SIDE_DIR)/run

c1-side-by-side: $(C1_DIR)/design.json $(C1_SIDE_COPY) $(CELL_MODELS)
	$(call side_by_side_run,c1-side-by-side,$(C1_RTL_DIR),$(C1_SIDE_RUN))
	@if test "$$(cat $(C1_SIDE_RUN)/run.log.status)" = 0 && grep -v "^- " $(C1_SIDE_RUN)/run.log | tail -1 | \
	  grep -q "^BENCH PASS"; then echo "PASS c1-side-by-side"; \
	elif grep -q "^BENCH FAIL" $(C1_SIDE_RUN)/run.log; then echo "FAIL c1-side-by-side: BENCH FAIL"; exit 1; \
	else tail -5 $(C1_SIDE_RUN)/run.log; echo "FAIL c1-side-by-side: the run ended without BENCH PASS or FAIL"; exit 1; fi

# Narrow the fill beat's clock gate to fills that look up, in a copy of the C1 side, and see the first differing
# request stop the run
C1_SIDE_FAULT := tests/cases/side_by_side/beat_gate_narrowed.patch
C1_SIDE_BAD   := $(C1_SIDE_DIR)/beat_gate_narrowed

c1-side-by-side-bad: $(C1_DIR)/design.json $(C1_SIDE_COPY) $(CELL_MODELS)
	rm -rf $(C1_SIDE_BAD)/rtl && mkdir -p $(C1_SIDE_BAD)/rtl
	cp $(C1_RTL_DIR)/*.sv $(C1_SIDE_BAD)/rtl/
	patch -s -F0 -d $(C1_SIDE_BAD) -p1 < $(C1_SIDE_FAULT)
	$(call side_by_side_run,c1-side-by-side-bad,$(C1_SIDE_BAD)/rtl,$(C1_SIDE_BAD)/run)
	test "$$(cat $(C1_SIDE_BAD)/run/run.log.status)" != 0
	grep -q "^BENCH FAIL" $(C1_SIDE_BAD)/run/run.log
	grep -m1 -E "^side by side: cycle [0-9]+ \((clk|reg_clk)\), pf_(valid|vline) differs" $(C1_SIDE_BAD)/run/run.log
	@echo "c1-side-by-side-bad: the run stops at the first differing request with the beat's gate narrowed, as it must"

.PHONY: c1-side c1-side-by-side c1-side-by-side-bad
