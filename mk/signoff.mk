# ============================================================================
# signoff.mk : both revisions of both levels, sign-off runs and own checks
# ============================================================================

# Each run goes to signoff's own folder, build/signoff/NAME, where the top's
# levels check finds the lane's verdict.
#
# `make signoff` is one make with a graph of steps, so that each step starts
# once its inputs are built and no stage is built twice:
#   A0: lane -> lane sign-off -> lane checks (scan shift, targets)
#       top  -> top sign-off; scan shift, check-regsim and four-state reset
#               beside it; targets and flat timing once both levels are run
#   B0: each level's ECO on its routed A0 database -> sign-off -> B0 checks
# B0's lane starts once the A0 top is routed (B0_AFTER), since both detailed
# routes together take about 38 GB, and the B0 sessions run at a lower
# priority than A0's. Each top sign-off run starts after its lane's, whose
# verdict its levels check reads. A step that fails is written to build/signoff/steps.txt
# and the rest go on, so one pass shows every miss; the target fails at the
# end. The wall times of A0 (its last check) and of the whole pass go to
# build/signoff/wall_time.txt.
SIGNOFF_JOBS      ?= 4
SIGNOFF_TOP_JOBS  ?= 12
SIGNOFF_MAKE_JOBS ?= 4
SIGNOFF_STEPS     := build/signoff/steps.txt
SIGNOFF_STARTED   := build/signoff/started.txt

.PHONY: signoff signoff-lane signoff-top signoff-lane-b0 signoff-top-b0 checks-b0
.PHONY: signoff-steps step-signoff-lane step-signoff-top step-signoff-lane-b0 step-signoff-top-b0
.PHONY: step-checks-lane step-checks-top step-checks-a0 step-checks-b0

signoff-lane: lane-gds lane-abstract
	signoff run signoff/rdc_lane.toml -j $(SIGNOFF_JOBS)

signoff-top: top-gds
	signoff run signoff/rdc_top.toml -j $(SIGNOFF_TOP_JOBS)

signoff-lane-b0: lane-b0-gds lane-b0-abstract
	signoff run signoff/rdc_lane_b0.toml -j $(SIGNOFF_JOBS)

signoff-top-b0: top-b0-gds
	signoff run signoff/rdc_top_b0.toml -j $(SIGNOFF_TOP_JOBS)

# The own checks of B0 read the B0 databases in place of A0's
checks-b0:
	@status=0; \
	$(MAKE) --no-print-directory -k LANE=$(BUILD)/rdc_lane_b0 TOP=$(BUILD)/rdc_top_b0 REVISION=B0 \
	  LANE_SIGNOFF=build/signoff/rdc_lane_b0 TOP_SIGNOFF=build/signoff/rdc_top_b0 \
	  CHECKS_DIR=$(BUILD)/checks_b0 FLAT_HOLD_PS=10 checks || status=1; \
	$(MAKE) --no-print-directory -k check-frozen-lane check-frozen-top || status=1; \
	exit $$status

# $(call signoff_step,NAME,COMMAND): runs COMMAND, writes PASS or FAIL NAME to
# the steps file and returns 0, so that the steps after it still run
define signoff_step
@if $(2); then echo "PASS $(1)" | tee -a $(SIGNOFF_STEPS); \
else echo "FAIL $(1)" | tee -a $(SIGNOFF_STEPS); fi
endef

step-signoff-lane: lane-gds lane-abstract
	$(call signoff_step,signoff rdc_lane,signoff run signoff/rdc_lane.toml -j $(SIGNOFF_JOBS))

step-signoff-top: top-gds step-signoff-lane
	$(call signoff_step,signoff rdc_top,signoff run signoff/rdc_top.toml -j $(SIGNOFF_TOP_JOBS))

step-signoff-lane-b0: lane-b0-gds lane-b0-abstract
	$(call signoff_step,signoff rdc_lane_b0,nice -n 10 signoff run signoff/rdc_lane_b0.toml -j $(SIGNOFF_JOBS))

step-signoff-top-b0: top-b0-gds step-signoff-lane-b0
	$(call signoff_step,signoff rdc_top_b0,nice -n 10 signoff run signoff/rdc_top_b0.toml -j $(SIGNOFF_JOBS))

step-checks-lane: step-signoff-lane
	$(call signoff_step,A0 lane checks,$(MAKE) --no-print-directory -k check-scan-lane check-targets-lane)

step-checks-top: top-gds
	$(call signoff_step,A0 top checks,$(MAKE) --no-print-directory -k check-scan-top check-regsim check-fourstate)

step-checks-a0: step-signoff-lane step-signoff-top step-checks-lane step-checks-top
	$(call signoff_step,A0 checks of both levels,$(MAKE) --no-print-directory -k check-targets-top check-flat)
	@awk -v s=$$(( $$(date +%s) - $$(cat $(SIGNOFF_STARTED)) )) \
	  'BEGIN { printf "make signoff, A0 (both levels, sign-off runs and own checks): %d h %02d min\n", s / 3600, s % 3600 / 60 }' \
	  | tee -a build/signoff/wall_time.txt

step-checks-b0: step-signoff-lane-b0 step-signoff-top-b0
	$(call signoff_step,B0 checks,nice -n 10 $(MAKE) --no-print-directory -k checks-b0)

signoff-steps: step-checks-a0 step-checks-b0

signoff:
	@mkdir -p build/signoff; rm -f $(SIGNOFF_STEPS) build/signoff/wall_time.txt; \
	date +%s > $(SIGNOFF_STARTED); status=0; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_MAKE_JOBS) B0_AFTER=$(TOP)/5_2_route.stamp signoff-steps || status=1; \
	if grep -q '^FAIL' $(SIGNOFF_STEPS) 2>/dev/null || [ ! -s $(SIGNOFF_STEPS) ]; then status=1; fi; \
	echo "make signoff steps:"; cat $(SIGNOFF_STEPS) 2>/dev/null; \
	awk -v s=$$(( $$(date +%s) - $$(cat $(SIGNOFF_STARTED)) )) \
	  'BEGIN { printf "make signoff, A0 and B0: %d h %02d min\n", s / 3600, s % 3600 / 60 }' \
	  | tee -a build/signoff/wall_time.txt; \
	exit $$status
