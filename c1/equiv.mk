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
