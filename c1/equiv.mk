# C1's netlists against C0's RTL

include tools/c1_equiv.mk

C1_EQUIV_DIR    := $(C1_DIR)/equiv
C1_LANES_GATED  := $(C1_EQUIV_DIR)/lanes_gated
C1_LANES_OPEN   := $(C1_EQUIV_DIR)/lanes_open
C1_QUEUE_FAULT  := $(C1_EQUIV_DIR)/queue_fault
C1_LANE_PATCHES := c1/patches/01_clock_gate_reset.patch c1/patches/07_lane_stage_gates.patch
C1_OPEN_PATCH   := tests/cases/c1_equiv/lane_gates_open.patch
C1_FAULT_PATCH  := tests/cases/c1_equiv/queue_entry_gate.patch
C1_EQUIV_RESET  := rst_n=0 reg_rst_n=0

# Copy a design's RTL with patches applied, and its description pointed at the copy: source folder, copy, patches
define c1_patched_copy
	rm -rf $(2) && mkdir -p $(2)
	cp -r $(1)/rtl $(2)/
	for patch in $(3); do patch -s -F0 -d $(2) -p1 < $$patch || exit 1; done
	sed 's#$(1)/rtl/#$(2)/rtl/#g' $(1)/design.json > $(2)/design.json
	! grep -q '$(1)/rtl/' $(2)/design.json
endef

# Synthesize a copy by C1's rules
c1_copy_synthesis = $(MAKE) --no-print-directory synth $(C1_VARS) BUILD=$(1) DESIGN=$(1)/design.json

# Reference: C0's RTL with C1's lane stage gates and the gate wrapper's parameter that they use, so that the proof
# of C1's netlist covers every change of C1 but those gates
$(C1_LANES_GATED)/design.json: $(C0_DIR)/design.json $(C1_LANE_PATCHES)
	$(call c1_patched_copy,$(C0_DIR),$(C1_LANES_GATED),$(C1_LANE_PATCHES))

# Proof-only copy of C1 with the lane stage gates held open, which must differ from C1's RTL in those four enables
$(C1_LANES_OPEN)/design.json: $(C1_DIR)/design.json $(C1_OPEN_PATCH)
	$(call c1_patched_copy,$(C1_DIR),$(C1_LANES_OPEN),$(C1_OPEN_PATCH))
	diff -r $(C1_DIR)/rtl $(C1_LANES_OPEN)/rtl > $(C1_LANES_OPEN)/rtl.diff; test $$? = 1
	test $$(grep -c "^diff " $(C1_LANES_OPEN)/rtl.diff) = 1 && test $$(grep -c "^[<>]" $(C1_LANES_OPEN)/rtl.diff) = 8
	test $$(grep -cE "^< +\.enable \((in_lookup|input_valid|first_valid|second_valid)\),$$" $(C1_LANES_OPEN)/rtl.diff) = 4
	test $$(grep -cE "^> +\.enable \(1'b1\),$$" $(C1_LANES_OPEN)/rtl.diff) = 4

# Prove C1's netlist against C0 with C1's lane gates, and the copy with the lanes held open against C0 itself
c1-equiv: c1-synth $(C1_LANES_GATED)/design.json $(C1_LANES_OPEN)/design.json
	$(call run_c1_equiv_reference,$(C1_LANES_GATED)/design.json,$(C1_EQUIV_DIR)/netlist)
	$(call run_c1_equiv,$(C1_DIR)/synth,$(C1_EQUIV_DIR)/netlist)
	@$(call c1_equiv_passed,$(C1_EQUIV_DIR)/netlist) || { echo "FAIL c1-equiv: C1's netlist is not proved equal to C0 with C1's lane gates"; exit 1; }
	$(call c1_copy_synthesis,$(C1_LANES_OPEN))
	$(call run_c1_equiv_reference,$(C0_DIR)/design.json,$(C1_EQUIV_DIR)/lanes_open_proof)
	$(call run_c1_equiv,$(C1_LANES_OPEN)/synth,$(C1_EQUIV_DIR)/lanes_open_proof)
	@$(call c1_equiv_passed,$(C1_EQUIV_DIR)/lanes_open_proof) || { echo "FAIL c1-equiv: C1 with the lanes held open is not proved equal to C0"; exit 1; }
	@echo "c1-equiv: C1's netlist equals C0 with C1's lane gates, and C1 with the lanes held open equals C0"

# Compare C1's whole netlist with C0's RTL from a common reset, the lanes' operands free. The run is limited to
# 20 minutes, and an undecided proof fails.
c1-equiv-reset: c1-synth
	$(call run_c1_equiv_reference,$(C0_DIR)/design.json,$(C1_EQUIV_DIR)/reset)
	$(call run_c1_equiv,$(C1_DIR)/synth,$(C1_EQUIV_DIR)/reset,--reset $(C1_EQUIV_RESET))
	$(call c1_equiv_passed,$(C1_EQUIV_DIR)/reset)

# Open queue entry 1's gate on entry 0's write in a copy of C1, and see the proof fail with the queue entries among
# its failing points
c1-equiv-bad: $(C1_DIR)/design.json $(C1_LANES_GATED)/design.json
	$(call c1_patched_copy,$(C1_DIR),$(C1_QUEUE_FAULT),$(C1_FAULT_PATCH))
	$(call c1_copy_synthesis,$(C1_QUEUE_FAULT))
	$(call run_c1_equiv_reference,$(C1_LANES_GATED)/design.json,$(C1_EQUIV_DIR)/queue_fault_proof)
	$(call run_c1_equiv,$(C1_QUEUE_FAULT)/synth,$(C1_EQUIV_DIR)/queue_fault_proof)
	$(call c1_equiv_failed_on,$(C1_EQUIV_DIR)/queue_fault_proof,u_pf_queue\.entry\[)
	@echo "c1-equiv-bad: the proof fails on the queue entry gate opened by its neighbour's write, as it must"

.PHONY: c1-equiv c1-equiv-reset c1-equiv-bad

# Register-paired proofs of C1's RTL against C0's, with Yosys and ABC. The equivalence checker above treats each
# clock gate that C1 adds as a register without a partner, so it can't pair registers across them. Here both designs
# are elaborated flat, with memories mapped to registers, asynchronous loads read synchronously and assertions left
# out. Every kit clock gate is read as the enable of the registers and macro clock pins behind it, each macro is cut
# at its pins, scan_en is held at 0 and x constants are read as 0. Registers are paired by name, bit by bit, and each
# one is cut: its output becomes an input and its next state an output. ABC's combinational check then proves that
# every paired bit has the same next state, and every output, macro input pin and macro clock enable the same value,
# whenever both designs' paired bits and inputs agree. Every register of C1 must have a partner on the same root
# clock. C0 writes the queue entries and the counters as arrays that elaboration maps from memories, under the name
# of their first word with every word's bits in order; C1 writes them as packed arrays, so those two are renamed,
# and the five unused words of C0's 16-word counter map stay without a partner, free in the proof. A result other
# than equivalence, an undecided check included, fails.
C1_REG_PROOF_DIR    := $(C1_EQUIV_DIR)/registers
C1_REG_PROOF_LIBS   := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/fakeram7_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib
C1_REG_PROOF_VIEW   := --top $(TOP) --macro fakeram7_128x64:clk --macro fakeregfile_64x64:rclk,wclk --tie scan_en=0 \
  --rename-gold 'u_pf_queue.entry[0]=u_pf_queue.entry' --rename-gold 'u_reg_port.counter[0]=u_reg_port.counter'
C1_REG_PROOF_SECONDS ?= 1200

# Elaborate a design's RTL: description, JSON
define c1_elaborate
	mkdir -p $(dir $(2))
	yosys -q -l $(2:.json=.log) -p "$(foreach lib,$(C1_REG_PROOF_LIBS),read_liberty -lib $(lib);) \
	  read_slang --ignore-assertions -G LANES=$(LANES) --top $(TOP) \
	  $$(for dir in $$($(PYTHON) flow/design_files.py $(1) inc); do echo -I $$dir; done) \
	  $$($(PYTHON) flow/design_files.py $(1) files); \
	  hierarchy -top $(TOP); proc; flatten; memory; async2sync; opt_clean; write_json $(2)" > /dev/null \
	  || { tail -20 $(2:.json=.log); exit 1; }
endef

# Write both cut views and check them: first JSON, second JSON, proof folder. The status file holds 0 only for a
# proof of equivalence.
define c1_register_proof
	rm -rf $(3) && mkdir -p $(3)
	$(PYTHON) c1/proof_view.py --gold $(1) --gate $(2) $(C1_REG_PROOF_VIEW) --out $(3) > $(3)/view.log 2>&1; \
	  status=$$?; cat $(3)/view.log; test $$status = 0 || { echo 1 > $(3)/status; exit 0; }; \
	  cd $(3) && for view in gold gate; do \
	    yosys -q -l aig_$$view.log -p "read_json $$view.json; hierarchy -top $$view; proc; setundef -zero; opt_clean; \
	      techmap; opt -fast; aigmap; opt_clean; stat; write_aiger -symbols $$view.aig" > /dev/null 2>&1 \
	      || { echo "register proof: no AIG of $$view"; echo 1 > status; exit 0; }; \
	    yosys-abc -c "read_aiger $$view.aig; print_stats" | grep -o "i/o = *[0-9]*/ *[0-9]*" > io_$$view; \
	    cmp -s io io_$$view || { echo "register proof: the AIG of $$view has $$(cat io_$$view), not $$(cat io)"; \
	      echo 1 > status; exit 0; }; \
	  done; \
	  timeout $$(($(C1_REG_PROOF_SECONDS) + 60)) yosys-abc -c "cec -T $(C1_REG_PROOF_SECONDS) gold.aig gate.aig" \
	    > cec.log 2>&1; \
	  if grep -q "^Networks are equivalent" cec.log; then echo 0 > status; else echo 1 > status; fi; \
	  echo "register proof: $(3): $$(grep -m1 '^Networks are' cec.log || echo 'no result')"; \
	  grep -m1 "^Verification failed" cec.log | cut -c 1-300 || true
endef

# Pass on a proof of equivalence: proof folder
c1_register_proof_passed = test "$$(cat $(1)/status)" = 0

# C1's RTL against C0's with C1's lane gates, which covers patches 02 to 06, and C1's RTL with the lane gates held
# open against C0's own, which shows that the lane gates are C1's only other change. Each run elaborates the copies
# again, so that a planted change in a copy counts.
c1-equiv-registers: $(C0_DIR)/design.json $(C1_DIR)/design.json $(C1_LANES_GATED)/design.json $(C1_LANES_OPEN)/design.json
	rm -rf $(C1_REG_PROOF_DIR)
	$(call c1_elaborate,$(C0_DIR)/design.json,$(C1_REG_PROOF_DIR)/c0.json)
	$(call c1_elaborate,$(C1_DIR)/design.json,$(C1_REG_PROOF_DIR)/c1.json)
	$(call c1_elaborate,$(C1_LANES_GATED)/design.json,$(C1_REG_PROOF_DIR)/lanes_gated.json)
	$(call c1_elaborate,$(C1_LANES_OPEN)/design.json,$(C1_REG_PROOF_DIR)/lanes_open.json)
	$(call c1_register_proof,$(C1_REG_PROOF_DIR)/lanes_gated.json,$(C1_REG_PROOF_DIR)/c1.json,$(C1_REG_PROOF_DIR)/patches)
	$(call c1_register_proof,$(C1_REG_PROOF_DIR)/c0.json,$(C1_REG_PROOF_DIR)/lanes_open.json,$(C1_REG_PROOF_DIR)/lanes)
	@$(call c1_register_proof_passed,$(C1_REG_PROOF_DIR)/patches) \
	  || { echo "FAIL c1-equiv-registers: C1's RTL is not proved equal to C0's with C1's lane gates"; exit 1; }
	@$(call c1_register_proof_passed,$(C1_REG_PROOF_DIR)/lanes) \
	  || { echo "FAIL c1-equiv-registers: C1's RTL with the lane gates held open is not proved equal to C0's"; exit 1; }
	@echo "c1-equiv-registers: every register of C1 has the next state of its partner in C0 with C1's lane gates, and in C0 with the lane gates held open"

# The same proof on the copy of C1 whose queue entry 1 opens on entry 0's write must fail on one of entry 1's bits
c1-equiv-registers-bad: $(C1_DIR)/design.json $(C1_LANES_GATED)/design.json
	$(call c1_elaborate,$(C1_LANES_GATED)/design.json,$(C1_REG_PROOF_DIR)/lanes_gated.json)
	$(call c1_patched_copy,$(C1_DIR),$(C1_QUEUE_FAULT),$(C1_FAULT_PATCH))
	$(call c1_elaborate,$(C1_QUEUE_FAULT)/design.json,$(C1_REG_PROOF_DIR)/queue_fault.json)
	$(call c1_register_proof,$(C1_REG_PROOF_DIR)/lanes_gated.json,$(C1_REG_PROOF_DIR)/queue_fault.json,$(C1_REG_PROOF_DIR)/queue_fault_proof)
	test "$$(cat $(C1_REG_PROOF_DIR)/queue_fault_proof/status)" = 1
	grep -q "^Networks are NOT EQUIVALENT" $(C1_REG_PROOF_DIR)/queue_fault_proof/cec.log
	grep -E "^Verification failed .*d:u_pf_queue\.entry\[(4[2-9]|[5-7][0-9]|8[0-3])\]" $(C1_REG_PROOF_DIR)/queue_fault_proof/cec.log \
	  | cut -c 1-200 | grep .
	@echo "c1-equiv-registers-bad: the register proof fails on a bit of queue entry 1, as it must"

.PHONY: c1-equiv-registers c1-equiv-registers-bad
