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
CORNERS  ?= ss ff
SYNTH_VT ?= L

LANE_SDC            ?= constraints/rdc_lane_flow.sdc
TOP_SDC             ?= constraints/rdc_top_flow.sdc
LANE_ABSTRACT_SDC   ?= $(LANE_SDC)
LANE_ABSTRACT_STAGE ?= 3_place

LANE := $(BUILD)/rdc_lane
TOP  := $(BUILD)/rdc_top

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
define stage
@mkdir -p $(1)/logs
@sum=$$( { cat $(3); echo '$(4)'; } | sha256sum | cut -d' ' -f1 ); \
stamp=$(1)/$(2).stamp; log=$(1)/logs/$(2).log; \
if [ -f $$stamp ] && [ -f $(5) ] && [ "$$(cat $$stamp)" = "$$sum" ]; then \
  echo "$(2) of $(notdir $(1)): up to date"; \
else \
  echo "$(2) of $(notdir $(1)): running, log $$log"; \
  rm -f $$stamp; \
  if ( $(4) ) > $$log 2>&1; then \
    echo $$sum > $$stamp; \
    grep -h . $(1)/reports/$(2).figures 2>/dev/null || true; \
  else \
    tail -n 40 $$log; echo "$(2) of $(notdir $(1)): FAILED"; exit 1; \
  fi; \
fi
endef

common_tcl = flow/common/setup.tcl flow/common/reports.tcl
lane_env   = DESIGN_NAME=rdc_lane BUILD_DIR=$(LANE) FLOW_SDC=$(LANE_SDC) THREADS=$(THREADS) CORNERS="$(CORNERS)"
top_env    = DESIGN_NAME=rdc_top BUILD_DIR=$(TOP) FLOW_SDC=$(TOP_SDC) THREADS=$(THREADS) CORNERS="$(CORNERS)" LANE_DIR=$(LANE)
openroad   = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

# $(call picture,BLOCK_DIR,NAME): the placed database drawn by KLayout
define picture
env BUILD_DIR=$(1) IMAGE_STAGE=3_place $(OPENROAD) -no_init -no_splash -exit flow/common/image.tcl \
  > $(1)/logs/image.log 2>&1
$(KLAYOUT) -zz -rd box_file=$(1)/3_place.boxes -rd image_file=$(BUILD)/$(2).png -rd image_width=1600 \
  -r flow/common/image.py >> $(1)/logs/image.log 2>&1
@echo "image: $(BUILD)/$(2).png"
endef

# ----------------------------------------------------------------------------
# Lane partition
# ----------------------------------------------------------------------------

LANE_RTL = $(call rtl_files,rdc_lane)

$(LANE)/1_synth.stamp: FORCE
	$(call stage,$(LANE),1_synth,$(LANE_RTL) $(DESIGNS)/rdc_lane.json flow/synth.tcl,\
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

# One session a corner, so that each view has only its own corner's delays
$(LANE)/abstract.stamp: $(LANE)/$(LANE_ABSTRACT_STAGE).stamp FORCE
	$(call stage,$(LANE),abstract,$< $(LANE_ABSTRACT_SDC) $(common_tcl) flow/rdc_lane/setup.tcl flow/abstract.tcl,\
	  for corner in ss tt ff; do \
	    env $(lane_env) FLOW_SDC=$(LANE_ABSTRACT_SDC) CORNERS=$$corner ABSTRACT_STAGE=$(LANE_ABSTRACT_STAGE) \
	      $(openroad) flow/abstract.tcl || exit 1; \
	  done,\
	  $(LANE)/rdc_lane.lef)

.PHONY: lane-synth lane-floorplan lane-global lane-place lane-abstract lane-check lane-image
lane-synth:     $(LANE)/1_synth.stamp
lane-floorplan: $(LANE)/2_floorplan.stamp
lane-global:    $(LANE)/3_1_global_place.stamp
lane-place:     $(LANE)/3_place.stamp
lane-abstract:  $(LANE)/abstract.stamp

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
	$(call stage,$(TOP),1_synth,$(TOP_RTL) $(DESIGNS)/rdc_top.json flow/synth.tcl,\
	  env TMPDIR=/tmp DESIGN_NAME=rdc_top BUILD_DIR=$(TOP) CLOCK_PERIOD_PS=$(call period_ps,rdc_top) \
	  SYNTH_VT="$(SYNTH_VT)" SYNTH_BLACKBOXES=rdc_lane RTL_FILES="$(TOP_RTL)" $(YOSYS) -q -c flow/synth.tcl,\
	  $(TOP)/1_synth.v)

$(TOP)/2_floorplan.stamp: $(TOP)/1_synth.stamp $(LANE)/abstract.stamp FORCE
	$(call stage,$(TOP),2_floorplan,$(TOP)/1_synth.stamp $(LANE)/abstract.stamp $(TOP_SDC) $(common_tcl) \
	  flow/rdc_top/setup.tcl flow/rdc_top/floorplan.tcl flow/rdc_top/pdn.tcl flow/scan_swap.tcl flow/common/short_rows.tcl,\
	  env $(top_env) $(openroad) flow/rdc_top/floorplan.tcl,\
	  $(TOP)/2_floorplan.odb)

$(TOP)/3_1_global_place.stamp: $(TOP)/2_floorplan.stamp FORCE
	$(call stage,$(TOP),3_1_global_place,$< $(TOP_SDC) $(common_tcl) flow/rdc_top/setup.tcl \
	  flow/rdc_top/place.tcl flow/scan_stitch.tcl,\
	  env $(top_env) PLACE_STEP=global $(openroad) flow/rdc_top/place.tcl,\
	  $(TOP)/3_1_global_place.odb)

$(TOP)/3_place.stamp: $(TOP)/3_1_global_place.stamp FORCE
	$(call stage,$(TOP),3_place,$< $(TOP_SDC) $(common_tcl) flow/rdc_top/setup.tcl flow/rdc_top/place.tcl flow/common/fanout_tree.tcl,\
	  env $(top_env) PLACE_STEP=detail $(openroad) flow/rdc_top/place.tcl,\
	  $(TOP)/3_place.odb)

.PHONY: top-synth top-floorplan top-global top-place top-check top-image
top-synth:     $(TOP)/1_synth.stamp
top-floorplan: $(TOP)/2_floorplan.stamp
top-global:    $(TOP)/3_1_global_place.stamp
top-place:     $(TOP)/3_place.stamp

top-check: top-global
	env $(top_env) CHECK_STAGE=3_1_global_place $(openroad) flow/common/checks.tcl \
	  > $(TOP)/logs/check.log 2>&1 || { grep CHECK $(TOP)/logs/check.log; exit 1; }
	@grep CHECK $(TOP)/logs/check.log

top-image: top-place
	$(call picture,$(TOP),rdc_top_placed)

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
