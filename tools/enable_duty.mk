# Synthesis and simulator commands of the enable count

DUTY_SYNTH_EXE := gatesyn
DUTY_SIM_EXE   := poppy

# Write the RTL after word-level optimization: folder, top, lanes, libraries, includes, files, threads
define run_enable_synthesis
	mkdir -p $(1)
	DUTY_OUT=$(1) DUTY_TOP=$(2) DUTY_LANES=$(3) DUTY_LIBS="$(4)" DUTY_INCLUDES="$(5)" DUTY_FILES="$(6)" \
	  DUTY_THREADS=$(7) $(DUTY_SYNTH_EXE) tools/enable_duty.tcl > $(1)/synthesis.log 2>&1 \
	  || { tail -20 $(1)/synthesis.log; exit 1; }
	test -s $(1)/registers.v
endef

# Run one bench run with the count bound in: file list, top, plusargs, log
define run_enable_count
	$(DUTY_SIM_EXE) sim -f $(1) --top $(2) $(3) > $(4) 2>&1; echo $$? > $(4).status
endef
