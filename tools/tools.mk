# Tool commands

SYNTH_EXE := gatesyn
PNR_EXE   := /usr/local/bin/laypnr
EQUIV_EXE := eqcheck

# Run synthesis on the settings that the Makefile exports
define run_synthesis
	$(SYNTH_EXE) tools/synth.tcl > $(SYNTH_OUT)/synth.log 2>&1 || { tail -30 $(SYNTH_OUT)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(SYNTH_OUT)/synth.log
endef

# Run the stock layout flow on the layout tool, one step at a time, because its step targets name no order
# among themselves and a parallel make would start them together
LAYOUT_MAKE = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(FLOW_DIR)) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

# Write the reference for the equivalence check, without the scan outputs
define run_equiv_reference
	$(SYNTH_EXE) ref --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	  -G LANES=$(LANES) $(foreach dir,$(RTL_INC),-I $(dir)) \
	  --remove-port scan_out --remove-port scan_reg_out \
	  -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
endef

# Prove the netlist equal to the reference, from the real folder since the checker refuses links
define run_equiv
	$(PYTHON) tools/equiv_job.py --netlist $(EQUIV_NETLIST) --stages $(SYNTH_DIR)/stages \
	  --folder $(EQUIV_DIR) --top $(TOP) --lib $(EQUIV_LIBS) --threads $(THREADS)
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  tail -15 equiv.log; exit $$status
endef

# Fail on a constraint that matches nothing or a layout step that stopped, as the layout tool words them
check_layout_logs = $(PYTHON) tools/check_logs.py

# Run one layout script in a session of its own
run_layout_script = $(PNR_EXE) -exit
