# C1 measurement of C0 at the workload: power breakdown and load-enable duty

include tools/enable_duty.mk

C1_MEASURE   := $(BUILD)/c1/measure
C1_C0_BUILD  ?= build
C1_C0_RUN    ?= $(C1_C0_BUILD)/signoff/c0
C1_C0_DESIGN ?= $(C1_C0_BUILD)/c0/design.json
C1_C0_LIMITS := signoff/cianjur_pf_c0.limits.toml
C1_THREADS   := 4
C1_DUTY      := $(C1_MEASURE)/duty
C1_CELL_LIBS := $(addprefix $(LIB_DIR)/,asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
                asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz)
C1_DUTY_LIBS := $(C1_CELL_LIBS) $(LIB_DIR)/fakeram7_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib
C1_POWER_CASES := tests/cases/power

.PHONY: c1-power-breakdown c1-power-breakdown-bad c1-enable-duty c1-measure

# Power by group, unit and register bank, from sign-off's own report of C0
$(C1_MEASURE)/breakdown.txt $(C1_MEASURE)/banks.tsv $(C1_MEASURE)/all_banks.tsv: c1/power_breakdown.py $(C1_C0_RUN)/report.json $(C1_C0_LIMITS)
	mkdir -p $(C1_MEASURE)
	$(PYTHON) c1/power_breakdown.py --run $(C1_C0_RUN) --limits $(C1_C0_LIMITS) --out $(C1_MEASURE) \
	  > $(C1_MEASURE)/breakdown.log 2>&1 || { tail -5 $(C1_MEASURE)/breakdown.log; exit 1; }
	grep "^power_breakdown: every total" $(C1_MEASURE)/breakdown.log

c1-power-breakdown: $(C1_MEASURE)/breakdown.txt

# Show the breakdown failing on a cut power table, on one that lacks instances, and on one whose
# way 0 SRAM draws twice its power, which no longer adds up to the report's figures
c1-power-breakdown-bad:
	mkdir -p $(C1_MEASURE)/bad
	cp $(C1_POWER_CASES)/instances_truncated.tsv $(C1_POWER_CASES)/instances_short.tsv $(C1_MEASURE)/bad/
	awk -F '\t' -v OFS='\t' '$$1 == "u_corr_table.g_way[0].u_sram.u_ram" { $$3 *= 2; $$6 = $$3 + $$4 + $$5 } 1' \
	  $(C1_C0_RUN)/power/instances.tsv > $(C1_MEASURE)/bad/instances_doubled.tsv
	for case in truncated short doubled; do \
	  $(PYTHON) c1/power_breakdown.py --run $(C1_C0_RUN) --limits $(C1_C0_LIMITS) --out $(C1_MEASURE)/bad/$$case \
	    --instances $(C1_MEASURE)/bad/instances_$$case.tsv > $(C1_MEASURE)/bad/$$case.log 2>&1; \
	  status=$$?; tail -1 $(C1_MEASURE)/bad/$$case.log; test $$status -ne 0 || exit 1; \
	done
	grep -q "^FAIL power_breakdown: .*instances_truncated.tsv:41: unparsed line" $(C1_MEASURE)/bad/truncated.log
	grep -q "^FAIL power_breakdown: .*netlist cells have no power" $(C1_MEASURE)/bad/short.log
	grep -q "^FAIL power_breakdown: macro_power_mw is .* against 35.6809 mW in the report" $(C1_MEASURE)/bad/doubled.log
	@echo "c1-power-breakdown-bad: the breakdown fails on a cut line, missing instances and a sum off the report, as it must"

# RTL after word-level optimization, with each register's load enable
$(C1_DUTY)/registers.v: $(C1_C0_DESIGN) tools/enable_duty.tcl
	$(call run_enable_synthesis,$(C1_DUTY),$(shell $(PYTHON) flow/design_files.py $(C1_C0_DESIGN) top),$(LANES),\
	  $(C1_DUTY_LIBS),$(shell $(PYTHON) flow/design_files.py $(C1_C0_DESIGN) inc),\
	  $(shell $(PYTHON) flow/design_files.py $(C1_C0_DESIGN) files),$(C1_THREADS))

# Count load cycles in the released bench's workload run, with the whole run as sign-off's window
$(C1_DUTY)/run.log: $(C1_DUTY)/registers.v c1/enable_duty.py
	$(PYTHON) c1/enable_duty.py --registers $< --counter $(C1_DUTY)/enable_count.sv
	$(PYTHON) checks/cell_models.py --liberty $(C1_CELL_LIBS) --out $(C1_DUTY)/cells.v
	$(PYTHON) c1/enable_duty.py --registers $< --design $(C1_C0_DESIGN) \
	  --models macros/fakeram7_128x64.sv macros/fakeregfile_64x64.sv $(C1_DUTY)/cells.v \
	  --file-list $(C1_DUTY)/files.f
	$(call run_enable_count,$(C1_DUTY)/files.f,$(shell $(PYTHON) flow/design_files.py $(C1_C0_DESIGN) bench-top),\
	  +test=workload +period_ns=1,$@)
	tail -3 $@
	test "$$(cat $@.status)" = 0

$(C1_MEASURE)/duty.txt: $(C1_DUTY)/run.log $(C1_MEASURE)/banks.tsv
	$(PYTHON) c1/enable_duty.py --registers $(C1_DUTY)/registers.v --log $< --banks $(C1_MEASURE)/banks.tsv --out $@

c1-enable-duty: $(C1_MEASURE)/duty.txt

c1-measure: c1-power-breakdown c1-power-breakdown-bad c1-enable-duty c1-savings

# Expected saving of each lever from the measured banks, held to the target with margin
C1_TARGET_SAVING_MW := 1.46

$(C1_MEASURE)/savings.txt: c1/savings.py c1/levers.tsv $(C1_MEASURE)/banks.tsv $(C1_MEASURE)/duty.txt
	$(PYTHON) c1/savings.py --banks $(C1_MEASURE)/banks.tsv --duty $(C1_MEASURE)/duty.txt --levers c1/levers.tsv \
	  --target-mw $(C1_TARGET_SAVING_MW) --out $@

c1-savings: $(C1_MEASURE)/savings.txt

.PHONY: c1-savings

# C1's power by group, unit and bank from its own sign-off report, and each lever's expected saving beside the
# register power that its banks lost
C1_RUN          ?= $(BUILD)/signoff/c1
C1_MEASURED     := $(BUILD)/c1/measure_c1
C1_LIMITS       := signoff/cianjur_pf_c1.limits.toml

c1-power-record: $(C1_MEASURE)/banks.tsv $(C1_MEASURE)/all_banks.tsv $(C1_MEASURE)/duty.txt
	mkdir -p $(C1_MEASURED)
	$(PYTHON) c1/power_breakdown.py --run $(C1_RUN) --limits $(C1_LIMITS) --out $(C1_MEASURED) \
	  > $(C1_MEASURED)/breakdown.log 2>&1 || { tail -5 $(C1_MEASURED)/breakdown.log; exit 1; }
	grep "^power_breakdown: every total" $(C1_MEASURED)/breakdown.log
	$(PYTHON) c1/savings.py --banks $(C1_MEASURE)/banks.tsv --duty $(C1_MEASURE)/duty.txt --levers c1/levers.tsv \
	  --target-mw $(C1_TARGET_SAVING_MW) --measured $(C1_MEASURE)/all_banks.tsv $(C1_MEASURED)/all_banks.tsv \
	  --out $(C1_MEASURED)/savings.txt

.PHONY: c1-power-record
