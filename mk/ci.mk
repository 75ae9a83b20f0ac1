# ============================================================================
# ci.mk : continuous integration and the floorplan checks
# ============================================================================

CI_DIR      := build/ci
LANE_PLACED ?= build/rdc_lane/3_place.odb
TOP_PLACED  ?= build/rdc_top/3_place.odb
TOP_SYNTH   := build/rdc_top/1_synth.v
RTL_CHECKS  := lock,design,bench,coverage,mutants

.PHONY: ci check-floorplan check-floorplan-lane check-floorplan-top check-floorplan-cases

# ----------------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------------

check-floorplan-lane:
	FLOORPLAN_LEVEL=lane FLOORPLAN_DB=$(LANE_PLACED) openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan-top:
	FLOORPLAN_LEVEL=top FLOORPLAN_DB=$(TOP_PLACED) openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan: check-floorplan-lane check-floorplan-top

# Good and faulty cases, each fault failing its own item
check-floorplan-cases:
	bash scripts/floorplan_cases.sh

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every step runs even after a failure, so one landing shows every miss. The
# last line counts the steps. The lane goes on to detailed placement because
# keep-outs are judged on a legal placement.
ci_step = if ( $(2) ) > $(CI_DIR)/$(1).log 2>&1; \
	then echo "PASS $(1)"; echo $(1) >> $(CI_DIR)/passed; \
	else echo "FAIL $(1), see $(CI_DIR)/$(1).log"; tail -n 25 $(CI_DIR)/$(1).log; echo $(1) >> $(CI_DIR)/failed; fi

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@touch $(CI_DIR)/passed $(CI_DIR)/failed

	@$(call ci_step,lane_rtl,signoff run signoff/rdc_lane.toml --only $(RTL_CHECKS) --out $(CI_DIR)/lane_rtl)
	@$(call ci_step,top_rtl,signoff run signoff/rdc_top.toml --only $(RTL_CHECKS) --out $(CI_DIR)/top_rtl)
	@$(call ci_step,floorplan_cases,$(MAKE) --no-print-directory check-floorplan-cases)
	@$(call ci_step,handoff_cases,$(MAKE) --no-print-directory handoff-cases)

	@$(call ci_step,lane_global,$(MAKE) --no-print-directory ci-place)
	@$(call ci_step,lane_place,$(MAKE) --no-print-directory lane-place)
	@$(call ci_step,lane_floorplan,$(MAKE) --no-print-directory check-floorplan-lane)
	@$(call ci_step,lane_early,signoff run signoff/rdc_lane.toml --early $(LANE_PLACED) --out $(CI_DIR)/lane_early)

	@$(call ci_step,lane_abstract,$(MAKE) --no-print-directory lane-abstract-placed)
	@$(call ci_step,top_synth,$(MAKE) --no-print-directory top-synth)
	@$(call ci_step,top_early,signoff run signoff/rdc_top.toml --early $(TOP_SYNTH) --out $(CI_DIR)/top_early)

	@echo "ci: $$(wc -l < $(CI_DIR)/passed) passed, $$(wc -l < $(CI_DIR)/failed) failed"
	@test ! -s $(CI_DIR)/failed
