# ============================================================================
# Makefile : Brume-RDC implementation flow
# ============================================================================

SHELL    := /bin/bash
PYTHON   ?= python3
OPENROAD ?= openroad
YOSYS    ?= yosys
KLAYOUT  ?= klayout

BUILD    ?= build
DESIGNS  ?= designs
THREADS  ?= 4

# The top's detailed route runs alone late in the flow, so it takes all but
# one of the 15 cores: at 8 it took 5 h 22 min (run 12), at 12 79.9 min
# (run 36). Results repeat exactly at a fixed thread count.
TOP_ROUTE_THREADS ?= 14
LANE_ROUTE_THREADS ?= 8
CORNERS  ?= ss ff
SYNTH_VT ?= L

LANE_SDC            ?= constraints/rdc_lane_flow.sdc
TOP_SDC             ?= constraints/rdc_top_flow.sdc
LANE_ABSTRACT_SDC   ?= $(LANE_SDC)

LANE := $(BUILD)/rdc_lane
TOP  := $(BUILD)/rdc_top

PYTHON_EXE ?= python3
KIT_DIR    := $(FLOW_HOME)/platforms/asap7
KIT_LEFS   := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_DIR)/lef/fakeram_256x64.lef \
              $(KIT_DIR)/lef/fakeregfile_64x64.lef
CELL_GDS   := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
LANE_LEFS  := $(KIT_LEFS)
# The top's final ECO swaps cells to the kit's RVT twins as well
# (flow/rdc_top/eco.tcl), so its stream reads their views.
TOP_LEFS   := $(KIT_LEFS) $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(LANE)/rdc_lane.lef
TOP_GDS    := $(CELL_GDS) $(KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------------

design_field = $(shell $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join(d["files"]) if sys.argv[2] == "files" else round(d["clocks"][0]["period_ns"] * 1000))' \
  $(DESIGNS)/$(1).json $(2))
rtl_files    = $(call design_field,$(1),files)
period_ps    = $(call design_field,$(1),period)

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# $(call stage,BLOCK_DIR,STAGE,INPUT_FILES,COMMAND,OUTPUT)
# A stage runs when the hash of its input files' content and of its command
# differs from the one in its stamp, or when its output is missing. Earlier
# stages' stamps are among the inputs, so a change flows downstream.
# Each stage's wall time and peak memory go to logs/STAGE.time and are
# added to logs/stages.txt.
# RESTAMP=1 accepts the outputs present as current. It serves only after an
# edit that changes no stage's result, such as a comment or a bench file list.
define stage
@mkdir -p $(1)/logs
@sum=$$( { cat $(3); echo '$(4)'; } | sha256sum | cut -d' ' -f1 ); \
stamp=$(1)/$(2).stamp; log=$(1)/logs/$(2).log; \
if [ -f $$stamp ] && [ -f $(5) ] && [ "$$(cat $$stamp)" = "$$sum" ]; then \
  echo "$(2) of $(notdir $(1)): up to date"; \
elif [ -n "$(RESTAMP)" ] && [ -f $(5) ]; then \
  echo $$sum > $$stamp; echo "$(2) of $(notdir $(1)): present output accepted"; \
else \
  echo "$(2) of $(notdir $(1)): running, log $$log"; \
  rm -f $$stamp; \
  if /usr/bin/time -f "%e %M" -o $(1)/logs/$(2).time $(SHELL) -c '$(4)' > $$log 2>&1; then \
    echo $$sum > $$stamp; \
    grep -h . $(1)/reports/$(2).figures 2>/dev/null || true; \
    awk '{ printf "%s of %s: %.1f min, %.1f GB peak\n", "$(2)", "$(notdir $(1))", $$1 / 60, $$2 / 1048576 }' \
      $(1)/logs/$(2).time | tee -a $(1)/logs/stages.txt; \
  else \
    tail -n 40 $$log; echo "$(2) of $(notdir $(1)): FAILED"; exit 1; \
  fi; \
fi
endef

common_tcl = flow/common/setup.tcl flow/common/reports.tcl
lane_env   = DESIGN_NAME=rdc_lane BUILD_DIR=$(LANE) FLOW_SDC=$(LANE_SDC) THREADS=$(THREADS) CORNERS="$(CORNERS)"
top_env    = DESIGN_NAME=rdc_top BUILD_DIR=$(TOP) FLOW_SDC=$(TOP_SDC) THREADS=$(THREADS) CORNERS="$(CORNERS)" LANE_DIR=$(LANE) \
             LANE_VIEW=rdc_lane
top_placed = $(top_env) LANE_VIEW=rdc_lane_placed
openroad   = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

# $(call picture,BLOCK_DIR,NAME): the placed database drawn by KLayout
define picture
env BUILD_DIR=$(1) IMAGE_STAGE=3_place $(OPENROAD) -no_init -no_splash -exit flow/common/image.tcl \
  > $(1)/logs/image.log 2>&1
$(KLAYOUT) -zz -rd box_file=$(1)/3_place.boxes -rd image_file=$(BUILD)/$(2).png -rd image_width=1600 \
  -r flow/common/image.py >> $(1)/logs/image.log 2>&1
@echo "image: $(BUILD)/$(2).png"
endef

# $(call gds_picture,BLOCK_DIR,NAME,WIDTH,OPTIONS): the final GDS drawn by
# KLayout, M3 and up, WIDTH pixels wide; OPTIONS are further -rd settings
define gds_picture
$(KLAYOUT) -zz -rd gds_file=$(1)/6_final.gds -rd image_file=$(BUILD)/$(2).png -rd image_width=$(3) $(4) \
  -r flow/common/gds_image.py > $(1)/logs/gds_image.log 2>&1
@echo "image: $(BUILD)/$(2).png"
endef

# ----------------------------------------------------------------------------
# Lane partition
# ----------------------------------------------------------------------------

LANE_RTL = $(call rtl_files,rdc_lane)

$(LANE)/1_synth.stamp: FORCE
	$(call stage,$(LANE),1_synth,$(LANE_RTL) flow/synth.tcl,\
	  env TMPDIR=/tmp DESIGN_NAME=rdc_lane BUILD_DIR=$(LANE) CLOCK_PERIOD_PS=$(call period_ps,rdc_lane) \
	  SYNTH_VT="$(SYNTH_VT)" SYNTH_BLACKBOXES= RTL_FILES="$(LANE_RTL)" $(YOSYS) -q -c flow/synth.tcl,\
	  $(LANE)/1_synth.v)

$(LANE)/2_floorplan.stamp: $(LANE)/1_synth.stamp FORCE
	$(call stage,$(LANE),2_floorplan,$< $(LANE_SDC) $(common_tcl) flow/rdc_lane/setup.tcl \
	  flow/rdc_lane/floorplan.tcl flow/rdc_lane/pdn.tcl flow/scan_swap.tcl flow/common/short_rows.tcl,\
	  env $(lane_env) $(openroad) flow/rdc_lane/floorplan.tcl,\
	  $(LANE)/2_floorplan.odb)

$(LANE)/3_1_global_place.stamp: $(LANE)/2_floorplan.stamp FORCE
	$(call stage,$(LANE),3_1_global_place,$< $(LANE_SDC) $(common_tcl) flow/rdc_lane/setup.tcl \
	  flow/rdc_lane/place.tcl flow/scan_stitch.tcl,\
	  env $(lane_env) PLACE_STEP=global $(openroad) flow/rdc_lane/place.tcl,\
	  $(LANE)/3_1_global_place.odb)

$(LANE)/3_place.stamp: $(LANE)/3_1_global_place.stamp FORCE
	$(call stage,$(LANE),3_place,$< $(LANE_SDC) $(common_tcl) flow/rdc_lane/setup.tcl flow/rdc_lane/place.tcl flow/common/fanout_tree.tcl,\
	  env $(lane_env) PLACE_STEP=detail $(openroad) flow/rdc_lane/place.tcl,\
	  $(LANE)/3_place.odb)

$(LANE)/4_cts.stamp: $(LANE)/3_place.stamp FORCE
	$(call stage,$(LANE),4_cts,$< $(LANE_SDC) $(common_tcl) flow/rdc_lane/setup.tcl flow/rdc_lane/cts.tcl flow/rdc_lane/closing.tcl flow/common/clock.tcl,\
	  env $(lane_env) $(openroad) flow/rdc_lane/cts.tcl,\
	  $(LANE)/4_cts.odb)

$(LANE)/5_1_grt.stamp: $(LANE)/4_cts.stamp FORCE
	$(call stage,$(LANE),5_1_grt,$< $(LANE_SDC) $(common_tcl) flow/rdc_lane/setup.tcl flow/rdc_lane/closing.tcl flow/common/route.tcl flow/common/clock.tcl \
	  flow/rdc_lane/route_edits.tcl flow/rdc_lane/port_registers.tcl,\
	  env $(lane_env) ROUTE_STEP=global $(openroad) flow/common/route.tcl,\
	  $(LANE)/5_1_grt.odb)

$(LANE)/5_2_route.stamp: $(LANE)/5_1_grt.stamp FORCE
	$(call stage,$(LANE),5_2_route,$< $(common_tcl) flow/rdc_lane/setup.tcl flow/rdc_lane/closing.tcl flow/common/route.tcl flow/common/clock.tcl,\
	  env $(lane_env) THREADS=$(LANE_ROUTE_THREADS) ROUTE_STEP=detail \
	    $(OPENROAD) -no_init -no_splash -threads $(LANE_ROUTE_THREADS) -exit flow/common/route.tcl,\
	  $(LANE)/5_2_route.odb)

# Buffers for transitions that only the routed extraction shows, routed
# incrementally (flow/common/route_eco.tcl)
$(LANE)/5_3_eco.stamp: $(LANE)/5_2_route.stamp FORCE
	$(call stage,$(LANE),5_3_eco,$< $(LANE_SDC) $(common_tcl) flow/rdc_lane/setup.tcl flow/rdc_lane/closing.tcl \
	  flow/common/route_eco.tcl flow/common/eco_route.tcl flow/common/parasitics.tcl,\
	  env $(lane_env) THREADS=$(LANE_ROUTE_THREADS) \
	    $(OPENROAD) -no_init -no_splash -threads $(LANE_ROUTE_THREADS) -exit flow/common/route_eco.tcl,\
	  $(LANE)/5_3_eco.odb)

$(LANE)/6_1_fill.stamp: $(LANE)/5_3_eco.stamp FORCE
	$(call stage,$(LANE),6_1_fill,$< $(LANE_SDC) $(common_tcl) flow/rdc_lane/setup.tcl flow/common/fill.tcl flow/common/parasitics.tcl,\
	  env $(lane_env) FILL_FROM=5_3_eco $(openroad) flow/common/fill.tcl,\
	  $(LANE)/6_1_fill.odb)

# Threshold swaps on the routed database (flow/common/eco.tcl)
$(LANE)/6_final.stamp: $(LANE)/6_1_fill.stamp FORCE
	$(call stage,$(LANE),6_final,$< $(LANE_SDC) $(common_tcl) flow/rdc_lane/setup.tcl flow/common/eco.tcl flow/common/parasitics.tcl flow/common/corner_figures.tcl \
	  flow/rdc_lane/eco.tcl flow/rdc_lane/port_registers.tcl flow/common/clock.tcl,\
	  env $(lane_env) $(openroad) flow/common/eco.tcl,\
	  $(LANE)/6_final.odb)

$(LANE)/6_gds.stamp: $(LANE)/6_final.stamp FORCE
	$(call stage,$(LANE),6_gds,$< flow/common/stream.py,\
	  $(PYTHON_EXE) flow/common/stream.py $(LANE) rdc_lane "$(LANE_LEFS)" "$(CELL_GDS)" "fake.*",\
	  $(LANE)/6_final.gds)

# One session a corner, so that each view has only its own corner's delays.
# The placed lane's views let the top be floorplanned and placed early. The
# routed lane's views are the hand-off views, by which sign-off times the top,
# and the top's tree and every later stage read them too: the globally routed
# lane's views gave 335.5 ps of register insertion against the routed lane's
# 316.1 ps (run 14), and the top balances its tree to that figure.
# The three sessions write separate files and run side by side.
# $(call views,STAGE,VIEW_NAME)
define views
pids=""; \
for corner in ss tt ff; do \
  env $(lane_env) FLOW_SDC=$(LANE_ABSTRACT_SDC) CORNERS=$$corner ABSTRACT_STAGE=$(1) VIEW_NAME=$(2) \
    $(openroad) flow/abstract.tcl > $(LANE)/logs/$(2)_$$corner.log 2>&1 & pids="$$pids $$!"; \
done; \
status=0; \
for pid in $$pids; do wait $$pid || status=1; done; \
cat $(LANE)/logs/$(2)_ss.log $(LANE)/logs/$(2)_tt.log $(LANE)/logs/$(2)_ff.log; \
exit $$status
endef

$(LANE)/abstract_placed.stamp: $(LANE)/3_place.stamp FORCE
	$(call stage,$(LANE),abstract_placed,$< $(LANE_ABSTRACT_SDC) $(common_tcl) flow/rdc_lane/setup.tcl flow/abstract.tcl,\
	  $(call views,3_place,rdc_lane_placed),\
	  $(LANE)/rdc_lane_placed.lef)

$(LANE)/abstract.stamp: $(LANE)/6_final.stamp FORCE
	$(call stage,$(LANE),abstract,$< $(LANE_ABSTRACT_SDC) $(common_tcl) flow/rdc_lane/setup.tcl flow/abstract.tcl,\
	  $(call views,6_final,rdc_lane),\
	  $(LANE)/rdc_lane.lef)

.PHONY: lane-synth lane-floorplan lane-global lane-place lane-cts lane-grt lane-route lane-eco lane-final lane-gds
.PHONY: lane-abstract lane-abstract-placed lane-check lane-image
lane-synth:     $(LANE)/1_synth.stamp
lane-floorplan: $(LANE)/2_floorplan.stamp
lane-global:    $(LANE)/3_1_global_place.stamp
lane-place:     $(LANE)/3_place.stamp
lane-cts:       $(LANE)/4_cts.stamp
lane-grt:       $(LANE)/5_1_grt.stamp
lane-route:     $(LANE)/5_2_route.stamp
lane-eco:       $(LANE)/5_3_eco.stamp
lane-final:     $(LANE)/6_final.stamp
lane-gds:       $(LANE)/6_gds.stamp
lane-abstract:  $(LANE)/abstract.stamp
lane-abstract-placed: $(LANE)/abstract_placed.stamp

lane-check: lane-global
	env $(lane_env) CHECK_STAGE=3_1_global_place $(openroad) flow/common/checks.tcl \
	  > $(LANE)/logs/check.log 2>&1 || { grep CHECK $(LANE)/logs/check.log; exit 1; }
	@grep CHECK $(LANE)/logs/check.log

lane-image: lane-place
	$(call picture,$(LANE),rdc_lane_placed)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

TOP_RTL = $(call rtl_files,rdc_top)

$(TOP)/1_synth.stamp: FORCE
	$(call stage,$(TOP),1_synth,$(TOP_RTL) flow/synth.tcl,\
	  env TMPDIR=/tmp DESIGN_NAME=rdc_top BUILD_DIR=$(TOP) CLOCK_PERIOD_PS=$(call period_ps,rdc_top) \
	  SYNTH_VT="$(SYNTH_VT)" SYNTH_BLACKBOXES=rdc_lane RTL_FILES="$(TOP_RTL)" $(YOSYS) -q -c flow/synth.tcl,\
	  $(TOP)/1_synth.v)

$(TOP)/2_floorplan.stamp: $(TOP)/1_synth.stamp $(LANE)/abstract_placed.stamp FORCE
	$(call stage,$(TOP),2_floorplan,$(TOP)/1_synth.stamp $(LANE)/abstract_placed.stamp $(TOP_SDC) $(common_tcl) \
	  flow/rdc_top/setup.tcl flow/rdc_top/floorplan.tcl flow/rdc_top/pdn.tcl flow/scan_swap.tcl flow/common/short_rows.tcl,\
	  env $(top_placed) $(openroad) flow/rdc_top/floorplan.tcl,\
	  $(TOP)/2_floorplan.odb)

$(TOP)/3_1_global_place.stamp: $(TOP)/2_floorplan.stamp FORCE
	$(call stage,$(TOP),3_1_global_place,$< $(TOP_SDC) $(common_tcl) flow/rdc_top/setup.tcl \
	  flow/rdc_top/place.tcl flow/scan_stitch.tcl,\
	  env $(top_placed) PLACE_STEP=global $(openroad) flow/rdc_top/place.tcl,\
	  $(TOP)/3_1_global_place.odb)

$(TOP)/3_place.stamp: $(TOP)/3_1_global_place.stamp FORCE
	$(call stage,$(TOP),3_place,$< $(TOP_SDC) $(common_tcl) flow/rdc_top/setup.tcl flow/rdc_top/place.tcl flow/common/fanout_tree.tcl,\
	  env $(top_placed) PLACE_STEP=detail $(openroad) flow/rdc_top/place.tcl,\
	  $(TOP)/3_place.odb)

$(TOP)/4_1_tree.stamp: $(TOP)/3_place.stamp $(LANE)/abstract.stamp FORCE
	$(call stage,$(TOP),4_1_tree,$< $(LANE)/abstract.stamp $(TOP_SDC) $(common_tcl) flow/rdc_top/setup.tcl flow/rdc_top/cts.tcl \
	  flow/rdc_top/closing.tcl flow/common/clock.tcl flow/rdc_top/strips.tcl flow/rdc_top/trunk.tcl,\
	  env $(top_env) $(openroad) flow/rdc_top/cts.tcl,\
	  $(TOP)/4_1_tree.odb)

$(TOP)/4_cts.stamp: $(TOP)/4_1_tree.stamp FORCE
	$(call stage,$(TOP),4_cts,$< $(TOP_SDC) $(common_tcl) flow/rdc_top/setup.tcl flow/rdc_top/repair.tcl \
	  flow/rdc_top/closing.tcl flow/common/clock.tcl flow/scan_reorder.tcl flow/rdc_top/strips.tcl flow/rdc_top/gates.tcl,\
	  env $(top_env) $(openroad) flow/rdc_top/repair.tcl,\
	  $(TOP)/4_cts.odb)

# The global route, then repeaters on the data nets that it makes slow, in a
# session of its own (flow/rdc_top/grt_slew.tcl)
$(TOP)/5_1_grt.stamp: $(TOP)/4_cts.stamp FORCE
	$(call stage,$(TOP),5_1_grt,$< $(TOP_SDC) $(common_tcl) flow/rdc_top/setup.tcl flow/rdc_top/closing.tcl flow/common/route.tcl flow/common/clock.tcl \
	  flow/rdc_top/grt_slew.tcl,\
	  env $(top_env) ROUTE_STEP=global $(openroad) flow/common/route.tcl && \
	  env $(top_env) $(openroad) flow/rdc_top/grt_slew.tcl >> $(TOP)/logs/5_1_grt.slew.log 2>&1,\
	  $(TOP)/5_1_grt.odb)

$(TOP)/5_2_route.stamp: $(TOP)/5_1_grt.stamp FORCE
	$(call stage,$(TOP),5_2_route,$< $(common_tcl) flow/rdc_top/setup.tcl flow/rdc_top/closing.tcl flow/common/route.tcl flow/common/clock.tcl,\
	  env $(top_env) THREADS=$(TOP_ROUTE_THREADS) ROUTE_STEP=detail \
	    $(OPENROAD) -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit flow/common/route.tcl,\
	  $(TOP)/5_2_route.odb)

# Repeaters for transitions that only the routed extraction shows
# (flow/rdc_top/route_eco.tcl)
$(TOP)/5_3_eco.stamp: $(TOP)/5_2_route.stamp FORCE
	$(call stage,$(TOP),5_3_eco,$< $(TOP_SDC) $(common_tcl) flow/rdc_top/setup.tcl flow/rdc_top/closing.tcl \
	  flow/rdc_top/route_eco.tcl flow/rdc_top/ports.tcl flow/common/eco_route.tcl flow/common/parasitics.tcl,\
	  env $(top_env) THREADS=$(TOP_ROUTE_THREADS) \
	    $(OPENROAD) -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit flow/rdc_top/route_eco.tcl,\
	  $(TOP)/5_3_eco.odb)

$(TOP)/6_1_fill.stamp: $(TOP)/5_3_eco.stamp FORCE
	$(call stage,$(TOP),6_1_fill,$< $(TOP_SDC) $(common_tcl) flow/rdc_top/setup.tcl flow/common/fill.tcl flow/common/parasitics.tcl,\
	  env $(top_env) FILL_FROM=5_3_eco $(openroad) flow/common/fill.tcl,\
	  $(TOP)/6_1_fill.odb)

$(TOP)/6_final.stamp: $(TOP)/6_1_fill.stamp FORCE
	$(call stage,$(TOP),6_final,$< $(TOP_SDC) $(common_tcl) flow/rdc_top/setup.tcl flow/common/eco.tcl flow/common/clock.tcl flow/common/parasitics.tcl flow/common/corner_figures.tcl \
	  flow/rdc_top/eco.tcl flow/rdc_top/grid.tcl flow/rdc_top/ports.tcl,\
	  env $(top_env) $(openroad) flow/common/eco.tcl,\
	  $(TOP)/6_final.odb)

$(TOP)/6_gds.stamp: $(TOP)/6_final.stamp $(LANE)/6_gds.stamp FORCE
	$(call stage,$(TOP),6_gds,$< $(LANE)/6_gds.stamp flow/common/stream.py,\
	  $(PYTHON_EXE) flow/common/stream.py $(TOP) rdc_top "$(TOP_LEFS)" "$(TOP_GDS) $(LANE)/6_final.gds" "fake.*",\
	  $(TOP)/6_final.gds)

# The top's global-route stage timed on the global route's parasitics
.PHONY: top-grt-timing
top-grt-timing: $(TOP)/5_1_grt.stamp
	env $(top_env) $(openroad) scripts/grt_timing.tcl 2>&1 | tee $(TOP)/logs/grt_timing.log | \
	  grep -E '^(GRT parasitics|slew violators)'

.PHONY: top-synth top-floorplan top-global top-place top-cts top-grt top-route top-eco top-final top-gds
.PHONY: top-check top-image
top-synth:     $(TOP)/1_synth.stamp
top-floorplan: $(TOP)/2_floorplan.stamp
top-global:    $(TOP)/3_1_global_place.stamp
top-place:     $(TOP)/3_place.stamp
top-cts:       $(TOP)/4_cts.stamp
top-grt:       $(TOP)/5_1_grt.stamp
top-route:     $(TOP)/5_2_route.stamp
top-eco:       $(TOP)/5_3_eco.stamp
top-final:     $(TOP)/6_final.stamp
top-gds:       $(TOP)/6_gds.stamp

top-check: top-global
	env $(top_placed) CHECK_STAGE=3_1_global_place $(openroad) flow/common/checks.tcl \
	  > $(TOP)/logs/check.log 2>&1 || { grep CHECK $(TOP)/logs/check.log; exit 1; }
	@grep CHECK $(TOP)/logs/check.log

top-image: top-place
	$(call picture,$(TOP),rdc_top_placed)

.PHONY: lane-routed-image top-routed-image
lane-routed-image: lane-gds
	$(call gds_picture,$(LANE),rdc_lane_routed,900)

top-routed-image: top-gds
	$(call gds_picture,$(TOP),rdc_top_routed,1000,-rd levels=1 -rd max_metal=6)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The lane through global placement, failing on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply
.PHONY: ci-place
ci-place: lane-check

.PHONY: clean-lane clean-top
clean-lane:
	rm -rf $(LANE)
clean-top:
	rm -rf $(TOP)

# ----------------------------------------------------------------------------
# Further targets
# ----------------------------------------------------------------------------

-include $(wildcard mk/*.mk)
