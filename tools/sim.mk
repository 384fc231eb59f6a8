# Simulator commands

SIM_EXE := poppy

# Run a four-state simulation: file list, top, seed, log
define run_four_state
	$(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1; echo $$? > $(4).status
endef

# Run a netlist from unknown state, timing checks and paths off: file list, top, seed, log
define run_four_state_netlist
	$(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) -nospecify > $(4) 2>&1; echo $$? > $(4).status
endef

# Run one bench run in four states: file list, top, plusargs, log
define run_bench
	$(SIM_EXE) sim -f $(1) --top $(2) $(3) > $(4) 2>&1; echo $$? > $(4).status
endef
