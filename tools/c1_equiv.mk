# Equivalence runs for C1

C1_EQUIV_WALL ?= 1200

# Write a reference from a design description's RTL without the scan outputs: description, proof folder
define run_c1_equiv_reference
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTH_EXE) ref --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) -G LANES=$(LANES) \
	  $$(for dir in $$($(PYTHON) flow/design_files.py $(1) inc); do echo -I $$dir; done) \
	  --remove-port scan_out --remove-port scan_reg_out \
	  -o $(2)/in/reference.v $$($(PYTHON) flow/design_files.py $(1) files) > $(2)/reference.log 2>&1 \
	  || { tail -20 $(2)/reference.log; exit 1; }
endef

# Prove a synthesized netlist against the reference in the proof folder, every library clock gate read as the
# enable of its flops, and keep the exit status: synthesis folder, proof folder, job options. With a reset the
# designs are compared from it, otherwise each power-up of the netlist against one of the reference.
define run_c1_equiv
	$(PYTHON) tools/equiv_job.py --netlist $(1)/$(TOP).v --stages $(1)/stages --folder $(2) --top $(TOP) \
	  --lib $(EQUIV_LIBS) --threads $(THREADS) --wall $(C1_EQUIV_WALL) --gates-as-enables $(3)
	cd $$(realpath $(2)) && { /usr/bin/time -f %e -o wall_s $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
	  echo $$? > status; }
	@echo "equivalence: $(2), exit $$(cat $(2)/status) after $$(tail -1 $(2)/wall_s) s"
	@sed -n -e 's/^.*\[eqcheck\] \(diagnosis: .*\)$$/\1/p' -e 's/^.*\[eqcheck\] \(Verdict: .*\)$$/\1/p' $(2)/equiv.log \
	  | cut -c 1-700
endef

# Pass on a proof: proof folder
c1_equiv_passed = test "$$(cat $(1)/status)" = 0 && grep -q "Verdict: EQUIVALENT (exit 0)" $(1)/equiv.log

# Pass on a difference that the checker finds: the point where it shows and the registers of the pattern among the
# failing points. Proof folder, register pattern.
c1_equiv_failed_on = test "$$(cat $(1)/status)" = 1 && grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(1)/equiv.log \
  && sed -n 's/^.*\[eqcheck\] \(Found difference for .*\)$$/\1/p' $(1)/equiv.log | grep . \
  && grep -oE '"candidate": ?"[^"]*($(2))[^"]*"' $(1)/report.json | head -8 | grep .
