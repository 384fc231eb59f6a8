# C0 sign-off, own checks and hand-off

C0_SIGNOFF_CONFIG := signoff/$(TOP)_c0.toml

# C0 has nothing open in sign-off, so it is always held to the release bars
C0_SIGNOFF_ARGS ?= $(sort $(SIGNOFF_ARGS) --release)
C0_BASE_DEF       := $(RESULTS)/6_final.def

# Own checks at C0's figures: the base's, the spares of the placed layout and the pins against the base
C0_OWN_CHECKS := $(OWN_CHECKS) check-spares-placed check-pins
C0_CHECK_VARS  = $(C0_VARS) OWN_CHECKS="$(C0_OWN_CHECKS)" CHECK_PERIOD_NS=$(C0_PERIOD) \
  FLOORPLAN_CONFIG="flow/config.mk c0/config.mk" WAY_ORIENTATIONS="FN FN FN FN N N N N" \
  OUTLINE_NETLIST=$(C0_DIR)/synth/$(TOP).v PINS_BASE_DEF=$(C0_BASE_DEF)

c0-own-checks: c0 $(C0_BASE_DEF)
	$(MAKE) --no-print-directory own-checks $(C0_CHECK_VARS)

c0-own-checks-bad: c0 $(C0_BASE_DEF)
	$(MAKE) --no-print-directory own-checks-bad $(C0_CHECK_VARS)

# Whole sign-off of C0 against its own configuration, then its own checks
c0-signoff: c0 $(C0_BASE_DEF)
	status=0; signoff run $(C0_SIGNOFF_CONFIG) $(C0_SIGNOFF_ARGS) --out $(BUILD)/signoff/c0 || status=1; \
	  $(MAKE) --no-print-directory c0-own-checks || status=1; exit $$status

# Hand-off views of C0 in four modes, written and checked as the base's are
C0_HANDOFF_DIR     ?= $(C0_DIR)/handoff
C0_HANDOFF_SIGNOFF ?= $(BUILD)/signoff/c0/report.json

c0-handoff c0-check-handoff-timing: SDC_DIR = $(C0_SDC_DIR)
c0-handoff c0-check-handoff-timing: HANDOFF_MODES = $(C0_MODES)
c0-handoff: HANDOFF_WRITERS = make c0-handoff

c0-handoff: c0 $(C0_SDCS) $(HANDOFF_INPUTS)
	$(call write_handoff,$(C0_RESULTS),$(C0_HANDOFF_DIR),$(C0_DIR)/rtl/$(TOP).sv)

c0-check-handoff-timing:
	$(call HANDOFF_TIMING,$(C0_HANDOFF_DIR),$(C0_HANDOFF_DIR),$(C0_HANDOFF_DIR)/logs/timing) \
	  --spef $(C0_HANDOFF_DIR)/$(TOP).spef --signoff $(C0_HANDOFF_SIGNOFF)

# The hand-off checks' failing cases on C0's views
c0-check-handoff-bad:
	$(MAKE) --no-print-directory check-handoff-bad $(C0_VARS) HANDOFF_DIR=$(C0_HANDOFF_DIR) \
	  HANDOFF_SIGNOFF=$(C0_HANDOFF_SIGNOFF)

.PHONY: c0-own-checks c0-own-checks-bad c0-signoff c0-handoff c0-check-handoff-timing c0-check-handoff-bad
