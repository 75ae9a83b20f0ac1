# ============================================================================
# signoff.mk : both levels to GDS, the sign-off runs and the own checks
# ============================================================================

# Each level's run goes to signoff's own folder, build/signoff/NAME, where
# the top's levels check finds the lane's verdict. A failing run does not
# stop the rest, so one pass shows every miss; the target fails at the end.
.PHONY: signoff signoff-lane signoff-top

signoff-lane: lane-gds lane-abstract
	signoff run signoff/rdc_lane.toml

signoff-top: top-gds
	signoff run signoff/rdc_top.toml

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-lane || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status
