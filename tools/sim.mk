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

# Build a bench in two states as sign-off's bench check does, and run it: file list, top, folder, plusargs, log
TWO_STATE_EXE := verilator

define run_two_state_bench
	mkdir -p $(3)
	$(TWO_STATE_EXE) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 -f $(1) \
	  --top-module $(2) -Mdir $(3)/obj > $(3)/build.log 2>&1 || { tail -20 $(3)/build.log; exit 1; }
	$(3)/obj/V$(2) $(4) > $(5) 2>&1; echo $$? > $(5).status
endef
