# ============================================================================
# checks.mk : the project's own sign-off checks and their cases
# ============================================================================

# STAGE names the databases and netlists that the checks read (6_final for
# sign-off, 4_cts for a clock tree, 3_place while developing). The sign-off
# folders are the --out folders of the signoff runs of both levels.
STAGE          ?= 6_final
REVISION       ?= A0
SCAN_TOP_LANES ?= netlist
LANE_SIGNOFF   ?= build/signoff/rdc_lane
TOP_SIGNOFF    ?= build/signoff/rdc_top
FLAT_HOLD_PS   ?=
CHECKS_DIR     := $(BUILD)/checks

.PHONY: checks checks-cases
.PHONY: check-scan-lane check-scan-top check-fourstate check-targets-lane check-targets-top check-flat check-regsim
.PHONY: check-scan-cases check-fourstate-cases check-targets-cases check-flat-cases check-regsim-cases

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

check-scan-lane:
	SCAN_LEVEL=lane SCAN_NETLIST=$(LANE)/$(STAGE).v SCAN_CHAINS=$(LANE)/scan_chains.txt \
	  SCAN_WORK=$(CHECKS_DIR)/scan_lane tclsh scripts/check_scan.tcl

# SCAN_TOP_LANES=stub replaces each lane by a shift register of its recorded
# chain lengths, which takes minutes in place of about an hour.
check-scan-top:
	SCAN_LEVEL=top SCAN_NETLIST=$(TOP)/$(STAGE).v SCAN_CHAINS=$(TOP)/scan_chains.txt \
	  SCAN_LANE_NETLIST=$(LANE)/$(STAGE).v SCAN_LANE_CHAINS=$(LANE)/scan_chains.txt \
	  SCAN_LANE_MODE=$(SCAN_TOP_LANES) SCAN_WORK=$(CHECKS_DIR)/scan_top tclsh scripts/check_scan.tcl

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

check-fourstate:
	FOURSTATE_WORK=$(CHECKS_DIR)/fourstate tclsh scripts/check_fourstate.tcl

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

targets_env = TARGETS_BUILD=$(BUILD) TARGETS_STAGE=$(STAGE) TARGETS_REVISION=$(REVISION) \
  TARGETS_IR_LANE=$(LANE_SIGNOFF)/report.json TARGETS_IR_TOP=$(TOP_SIGNOFF)/report.json \
  TARGETS_SPEF=$(TARGETS_SPEF) THREADS=$(THREADS)

# $(call targets,LEVEL): every target in func mode (log targets_LEVEL.log),
# and clock transition again under the shift mode's SDC
# (targets_LEVEL_shift.log); each run must end in its summary line
define targets
@mkdir -p $(CHECKS_DIR)
@status=0; for mode in func shift; do \
  log=$(CHECKS_DIR)/targets_$(1)$$( [ $$mode = func ] || echo _$$mode ).log; \
  $(targets_env) TARGETS_MODE=$$mode TARGETS_LEVEL=$(1) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
    scripts/check_targets.tcl > $$log 2>&1 || status=1; \
  grep -E '^(PASS|FAIL|INFO|note|check_targets)' $$log; \
  grep -Eq '^check_targets $(1): [0-9]+ passed, [0-9]+ failed$$' $$log || { echo "FAIL $$mode: no summary line in $$log"; status=1; }; \
done; exit $$status
endef

check-targets-lane: TARGETS_SPEF ?= $(if $(filter 6_final,$(STAGE)),$(LANE_SIGNOFF)/parasitics)
check-targets-lane:
	$(call targets,lane)

check-targets-top: TARGETS_SPEF ?= $(if $(filter 6_final,$(STAGE)),$(TOP_SIGNOFF)/parasitics)
check-targets-top:
	$(call targets,top)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# FLAT_HOLD_PS=10 times hold with the B0 uncertainty
check-flat:
	FLAT_TOP_OUT=$(TOP_SIGNOFF) FLAT_LANE_OUT=$(LANE_SIGNOFF) FLAT_REPORTS=$(CHECKS_DIR)/flat \
	  FLAT_HOLD_UNCERTAINTY=$(FLAT_HOLD_PS) FLAT_THREADS=$(THREADS) bash scripts/check_flat.sh

# ----------------------------------------------------------------------------
# Netlist against RTL
# ----------------------------------------------------------------------------

# The top's RTL and netlist run side by side with stub lanes
check-regsim:
	REGSIM_NETLIST=$(TOP)/$(STAGE).v REGSIM_WORK=$(CHECKS_DIR)/regsim tclsh scripts/check_regsim.tcl

checks: check-scan-lane check-scan-top check-fourstate check-targets-lane check-targets-top check-flat \
  check-regsim

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# The scan and targets cases read the placed databases of $(BUILD)
check-scan-cases:
	BUILD=$(BUILD) bash scripts/scan_cases.sh

check-fourstate-cases:
	BUILD=$(BUILD) bash scripts/fourstate_cases.sh

check-targets-cases:
	BUILD=$(BUILD) bash scripts/targets_cases.sh

check-flat-cases:
	BUILD=$(BUILD) FLAT_THREADS=$(THREADS) bash scripts/flat_cases.sh

check-regsim-cases:
	BUILD=$(BUILD) REGSIM_STAGE=$(STAGE) bash scripts/regsim_cases.sh

checks-cases: check-scan-cases check-fourstate-cases check-targets-cases check-flat-cases \
  check-regsim-cases
