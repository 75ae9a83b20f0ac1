# ============================================================================
# signoff.mk : both revisions of both levels, sign-off runs and own checks
# ============================================================================

# Each run goes to signoff's own folder, build/signoff/NAME, where the top's
# levels check finds the lane's verdict. The four builds and runs go side by
# side as their inputs allow: the lane's sign-off beside the top's route,
# B0's lane beside the top's A0 stages. A failing run does not stop the
# rest, so one pass shows every miss; the target fails at the end. The wall
# time of the whole pass goes to build/signoff/wall_time.txt.
SIGNOFF_JOBS ?= 4

.PHONY: signoff signoff-lane signoff-top signoff-lane-b0 signoff-top-b0 signoff-builds checks-b0

signoff-lane: lane-gds lane-abstract
	signoff run signoff/rdc_lane.toml -j $(SIGNOFF_JOBS)

signoff-top: top-gds
	signoff run signoff/rdc_top.toml -j $(SIGNOFF_JOBS)

signoff-lane-b0: lane-b0-gds lane-b0-abstract
	signoff run signoff/rdc_lane_b0.toml -j $(SIGNOFF_JOBS)

signoff-top-b0: top-b0-gds
	signoff run signoff/rdc_top_b0.toml -j $(SIGNOFF_JOBS)

signoff-builds: signoff-lane signoff-top signoff-lane-b0 signoff-top-b0

# The own checks of B0 read the B0 databases in place of A0's
checks-b0:
	@status=0; \
	$(MAKE) --no-print-directory -k LANE=$(BUILD)/rdc_lane_b0 TOP=$(BUILD)/rdc_top_b0 REVISION=B0 \
	  LANE_SIGNOFF=build/signoff/rdc_lane_b0 TOP_SIGNOFF=build/signoff/rdc_top_b0 \
	  CHECKS_DIR=$(BUILD)/checks_b0 FLAT_HOLD_PS=10 checks || status=1; \
	$(MAKE) --no-print-directory -k check-frozen-lane check-frozen-top || status=1; \
	exit $$status

signoff:
	@mkdir -p build/signoff; \
	started=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -j 3 signoff-builds || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(MAKE) --no-print-directory -k checks-b0 || status=1; \
	awk -v s=$$(( $$(date +%s) - started )) 'BEGIN { printf "make signoff: %d h %02d min\n", s / 3600, s % 3600 / 60 }' \
	  | tee build/signoff/wall_time.txt; \
	exit $$status
