# ============================================================================
# b0.mk : B0 hold and transition ECO of both levels
# ============================================================================

# B0 starts from each level's routed A0 database and writes a build folder
# of its own, so that make still rebuilds A0 as it was.
LANE_B0          := $(BUILD)/rdc_lane_b0
TOP_B0           := $(BUILD)/rdc_top_b0
LANE_B0_SDC      ?= constraints/rdc_lane_b0_flow.sdc
TOP_B0_SDC       ?= constraints/rdc_top_b0_flow.sdc
B0_ROUTE_THREADS ?= 6
# touched: only the nets that the ECO touched, with every other net held
# (flow/b0/route_touched.tcl); whole: every signal net routed again on its
# guides, which gave up 22.3 ps of setup on the lane (run 34)
B0_ROUTE_MODE    ?= touched

b0_tcl     = $(common_tcl) flow/common/parasitics.tcl flow/common/eco_route.tcl flow/b0/eco.tcl flow/b0/route_touched.tcl flow/b0/swaps.tcl \
             flow/b0/mode_figures.tcl
lane_b0_env = DESIGN_NAME=rdc_lane BUILD_DIR=$(LANE_B0) FLOW_SDC=$(LANE_B0_SDC) THREADS=$(THREADS) \
              CORNERS="$(CORNERS)" B0_FROM=$(LANE)/6_final.odb B0_ROUTE_MODE=$(B0_ROUTE_MODE)
top_b0_env  = DESIGN_NAME=rdc_top BUILD_DIR=$(TOP_B0) FLOW_SDC=$(TOP_B0_SDC) THREADS=$(THREADS) \
              CORNERS="$(CORNERS)" B0_FROM=$(TOP)/6_final.odb LANE_DIR=$(LANE_B0) LANE_VIEW=rdc_lane \
              B0_ROUTE_MODE=$(B0_ROUTE_MODE)
TOP_B0_LEFS = $(KIT_LEFS) $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(LANE_B0)/rdc_lane.lef

# $(call b0_sessions,ENV,DIR): the edits, the detailed route at its own thread
# count, then extraction and figures, each in a session of its own. They run
# at a lower priority, so that A0's stages keep their pace beside them in
# make signoff.
# Where the first final session leaves transition misses that it mends with
# new buffers, it writes reports/6_final.mend, and the route and final
# sessions run a second round on them.
# A route session that leaves reports/6_final.route_next is carried on by
# another (B0_CONTINUE), until one ends the route. The flow's sessions take
# their thread count from THREADS, so the route's sessions get
# B0_ROUTE_THREADS there.
b0_route = nice -n 10 env $(1) THREADS=$(B0_ROUTE_THREADS) B0_STEP=route $(3) $(OPENROAD) -no_init -no_splash -threads $(B0_ROUTE_THREADS) -exit \
    flow/b0/eco.tcl && \
  while [ -f $(2)/reports/6_final.route_next ]; do \
    nice -n 10 env $(1) THREADS=$(B0_ROUTE_THREADS) B0_STEP=route B0_CONTINUE=1 $(3) $(OPENROAD) -no_init -no_splash -threads $(B0_ROUTE_THREADS) \
      -exit flow/b0/eco.tcl || exit 1; \
  done
b0_sessions = nice -n 10 env $(1) B0_STEP=edit $(openroad) flow/b0/eco.tcl && \
  $(call b0_route,$(1),$(2)) && \
  nice -n 10 env $(1) B0_STEP=final $(openroad) flow/b0/eco.tcl && \
  if [ -f $(2)/reports/6_final.mend ]; then \
    $(call b0_route,$(1),$(2),B0_ROUND=2) && \
    nice -n 10 env $(1) B0_STEP=final B0_ROUND=2 $(openroad) flow/b0/eco.tcl; \
  fi

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

# B0_AFTER names a stamp that the B0 lane waits for without depending on it
# (make signoff gives the A0 top's detailed route)
B0_AFTER ?=
$(LANE_B0)/6_final.stamp: $(LANE)/6_final.stamp FORCE | $(B0_AFTER)
	$(call stage,$(LANE_B0),6_final,$(LANE)/6_final.odb $(LANE_B0_SDC) constraints/rdc_lane_flow.sdc \
	  constraints/rdc_lane_b0_func.sdc constraints/rdc_lane_b0_shift.sdc flow/rdc_lane/setup.tcl \
	  flow/b0/rdc_lane.tcl $(b0_tcl),\
	  $(call b0_sessions,$(lane_b0_env),$(LANE_B0)),\
	  $(LANE_B0)/6_final.odb)

$(LANE_B0)/6_gds.stamp: $(LANE_B0)/6_final.stamp FORCE
	$(call stage,$(LANE_B0),6_gds,$< flow/common/stream.py,\
	  $(PYTHON_EXE) flow/common/stream.py $(LANE_B0) rdc_lane "$(LANE_LEFS)" "$(CELL_GDS)" "fake.*",\
	  $(LANE_B0)/6_final.gds)

# The B0 lane's views, one session a corner, as the A0 views are written
define b0_views
pids=""; \
for corner in ss tt ff; do \
  env $(lane_b0_env) CORNERS=$$corner ABSTRACT_STAGE=6_final VIEW_NAME=rdc_lane \
    $(openroad) flow/abstract.tcl > $(LANE_B0)/logs/rdc_lane_$$corner.log 2>&1 & pids="$$pids $$!"; \
done; \
status=0; \
for pid in $$pids; do wait $$pid || status=1; done; \
cat $(LANE_B0)/logs/rdc_lane_ss.log $(LANE_B0)/logs/rdc_lane_tt.log $(LANE_B0)/logs/rdc_lane_ff.log; \
exit $$status
endef

$(LANE_B0)/abstract.stamp: $(LANE_B0)/6_final.stamp FORCE
	$(call stage,$(LANE_B0),abstract,$< $(LANE_B0_SDC) constraints/rdc_lane_flow.sdc $(common_tcl) \
	  flow/rdc_lane/setup.tcl flow/abstract.tcl,\
	  $(b0_views),\
	  $(LANE_B0)/rdc_lane.lef)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

$(TOP_B0)/6_final.stamp: $(TOP)/6_final.stamp $(LANE_B0)/abstract.stamp FORCE
	$(call stage,$(TOP_B0),6_final,$(TOP)/6_final.odb $(LANE_B0)/abstract.stamp $(TOP_B0_SDC) \
	  constraints/rdc_top_flow.sdc constraints/rdc_top_b0_func.sdc constraints/rdc_top_b0_shift.sdc \
	  flow/rdc_top/setup.tcl flow/b0/rdc_top.tcl $(b0_tcl),\
	  $(call b0_sessions,$(top_b0_env),$(TOP_B0)),\
	  $(TOP_B0)/6_final.odb)

$(TOP_B0)/6_gds.stamp: $(TOP_B0)/6_final.stamp $(LANE_B0)/6_gds.stamp FORCE
	$(call stage,$(TOP_B0),6_gds,$< $(LANE_B0)/6_gds.stamp flow/common/stream.py,\
	  $(PYTHON_EXE) flow/common/stream.py $(TOP_B0) rdc_top "$(TOP_B0_LEFS)" "$(TOP_GDS) $(LANE_B0)/6_final.gds" \
	    "fake.*",\
	  $(TOP_B0)/6_final.gds)

.PHONY: lane-b0 lane-b0-gds lane-b0-abstract top-b0 top-b0-gds
lane-b0:          $(LANE_B0)/6_final.stamp
lane-b0-gds:      $(LANE_B0)/6_gds.stamp
lane-b0-abstract: $(LANE_B0)/abstract.stamp
top-b0:           $(TOP_B0)/6_final.stamp
top-b0-gds:       $(TOP_B0)/6_gds.stamp

# ----------------------------------------------------------------------------
# Load on A0
# ----------------------------------------------------------------------------

# Hold and transition misses at the B0 figures on the A0 databases, by
# class, and the cells that their fix would touch. The parasitics are those
# of the sign-off folders named in checks.mk.
B0_LOAD_DIR  ?= $(BUILD)/b0_load
B0_THREADS   ?= 3
B0_MEMORY_GB ?= 0

.PHONY: b0-load b0-load-cases

b0-load:
	BUILD=$(BUILD) B0_OUT=$(B0_LOAD_DIR) B0_THREADS=$(B0_THREADS) B0_MEMORY_GB=$(B0_MEMORY_GB) \
	  B0_LANE_SPEF=$(LANE_SIGNOFF)/parasitics B0_TOP_SPEF=$(TOP_SIGNOFF)/parasitics \
	  bash scripts/b0_load.sh

# The summary on session outputs over the share, and with one missing
b0-load-cases:
	BUILD=$(BUILD) bash scripts/b0_load_cases.sh

# ----------------------------------------------------------------------------
# Frozen power grid and macros
# ----------------------------------------------------------------------------

# The [frozen] table of sign-off cannot name these, so each B0 database is
# compared with its A0 start here.
.PHONY: check-frozen-lane check-frozen-top check-frozen-cases
check-frozen-lane:
	FROZEN_LEVEL=lane FROZEN_START=$(LANE)/6_final.odb FROZEN_FINAL=$(LANE_B0)/6_final.odb \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_frozen.tcl

check-frozen-top:
	FROZEN_LEVEL=top FROZEN_START=$(TOP)/6_final.odb FROZEN_FINAL=$(TOP_B0)/6_final.odb \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_frozen.tcl

check-frozen-cases:
	BUILD=$(BUILD) bash scripts/frozen_cases.sh
