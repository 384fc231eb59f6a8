# C1 sign-off, own checks and hand-off

C1_SIGNOFF_CONFIG := signoff/$(TOP)_c1.toml

# C1 has nothing open in sign-off, so it is held to the release bars, under which sign-off leaves the extra bench out
C1_SIGNOFF_ARGS   ?= $(sort $(SIGNOFF_ARGS) --release)
C1_BASE_DEF       := $(RESULTS)/6_final.def

# Own checks at C1's figures: C0's, then the side-by-side run and the proofs against C0's RTL, which read C1's
# copy and C0's without the layout
C1_OWN_CHECKS := $(OWN_CHECKS) check-spares-placed check-pins
C1_CHECK_VARS  = $(C1_VARS) OWN_CHECKS="$(C1_OWN_CHECKS)" CHECK_PERIOD_NS=$(C1_PERIOD) \
  FLOORPLAN_CONFIG="flow/config.mk c0/config.mk c1/config.mk" WAY_ORIENTATIONS="FN FN FN FN N N N N" \
  OUTLINE_NETLIST=$(C1_DIR)/synth/$(TOP).v PINS_BASE_DEF=$(C1_BASE_DEF)

c1-own-checks: c1 $(C1_BASE_DEF)
	status=0; $(MAKE) --no-print-directory own-checks $(C1_CHECK_VARS) || status=1; \
	  $(MAKE) --no-print-directory c1-side-by-side || status=1; \
	  $(MAKE) --no-print-directory c1-equiv || status=1; \
	  $(MAKE) --no-print-directory c1-equiv-registers || status=1; exit $$status

c1-own-checks-bad: c1 $(C1_BASE_DEF)
	$(MAKE) --no-print-directory own-checks-bad $(C1_CHECK_VARS)
	$(MAKE) --no-print-directory c1-side-by-side-bad c1-equiv-bad c1-equiv-registers-bad

# Whole sign-off of C1 against its own configuration, then its own checks
c1-signoff: c1 $(C1_BASE_DEF) $(C1_SIDE_COPY)
	status=0; signoff run $(C1_SIGNOFF_CONFIG) $(C1_SIGNOFF_ARGS) --out $(BUILD)/signoff/c1 || status=1; \
	  $(MAKE) --no-print-directory c1-own-checks || status=1; exit $$status

# Hand-off views of C1 in four modes, written and checked as C0's are
C1_HANDOFF_DIR     ?= $(C1_DIR)/handoff
C1_HANDOFF_SIGNOFF ?= $(BUILD)/signoff/c1/report.json

c1-handoff c1-check-handoff-timing: SDC_DIR = $(C1_SDC_DIR)
c1-handoff c1-check-handoff-timing: HANDOFF_MODES = $(C1_MODES)
c1-handoff: HANDOFF_WRITERS = make c1-handoff

c1-handoff: c1 $(C1_SDCS) $(HANDOFF_INPUTS)
	$(call write_handoff,$(C1_RESULTS),$(C1_HANDOFF_DIR),$(C1_DIR)/rtl/$(TOP).sv)

c1-check-handoff-timing:
	$(call HANDOFF_TIMING,$(C1_HANDOFF_DIR),$(C1_HANDOFF_DIR),$(C1_HANDOFF_DIR)/logs/timing) \
	  --spef $(C1_HANDOFF_DIR)/$(TOP).spef --signoff $(C1_HANDOFF_SIGNOFF)

# The hand-off checks' failing cases on C1's views
c1-check-handoff-bad:
	$(MAKE) --no-print-directory check-handoff-bad $(C1_VARS) HANDOFF_DIR=$(C1_HANDOFF_DIR) \
	  HANDOFF_SIGNOFF=$(C1_HANDOFF_SIGNOFF)

.PHONY: c1-own-checks c1-own-checks-bad c1-signoff c1-handoff c1-check-handoff-timing c1-check-handoff-bad
