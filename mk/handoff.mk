# ============================================================================
# handoff.mk : hand-off views of A0 and B0 for chip integration
# ============================================================================

# The hand-off reads each revision's final databases and its sign-off runs.
# A0's databases are the flow's own and are not rebuilt here. B0's come
# from its ECO targets. Nothing under build/handoff is committed.
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_THREADS ?= $(THREADS)
STA             ?= sta
A0_LANE_SIGNOFF ?= $(BUILD)/signoff/rdc_lane
A0_TOP_SIGNOFF  ?= $(BUILD)/signoff/rdc_top
B0_LANE         ?= $(BUILD)/rdc_lane_b0
B0_TOP          ?= $(BUILD)/rdc_top_b0
B0_LANE_SIGNOFF ?= $(BUILD)/signoff/rdc_lane_b0
B0_TOP_SIGNOFF  ?= $(BUILD)/signoff/rdc_top_b0

# Files the mode SDCs source. The sign-off installation's sdc.tcl is not
# delivered, since the hand-off resolves what the port files take from it.
HANDOFF_SDC_SOURCED := rdc_common.sdc rdc_lane_macros.sdc rdc_lane_ports.sdc rdc_top_ports.sdc

.PHONY: handoff handoff-a0 handoff-b0 handoff-cases

# ----------------------------------------------------------------------------
# One revision
# ----------------------------------------------------------------------------

# $(call handoff_session,LOG,ENVIRONMENT,SCRIPT): one OpenROAD session, whose
# log is shown in part when it fails
define handoff_session
env $(2) THREADS=$(HANDOFF_THREADS) $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(3) \
  > $(1) 2>&1 || { tail -n 30 $(1); echo "handoff: $(3) failed, log $(1)"; exit 1; }
endef

# $(call handoff_revision,REVISION,LANE_DIR,TOP_DIR,LANE_SIGNOFF,TOP_SIGNOFF,SDC_INFIX)
define handoff_revision
@out=$(HANDOFF_DIR)/$(1); \
sdc_files="$(foreach mode,func shift,constraints/rdc_lane$(6)_$(mode).sdc constraints/rdc_top$(6)_$(mode).sdc) \
  $(if $(6),$(foreach mode,func shift,constraints/rdc_lane_$(mode).sdc constraints/rdc_top_$(mode).sdc)) \
  $(addprefix constraints/,$(HANDOFF_SDC_SOURCED))"; \
views_sdc=constraints/rdc_top$(6)_flow.sdc; \
needed="$(2)/6_final.odb $(2)/6_final.gds $(2)/rdc_lane.lef $(2)/rdc_lane.insertion $(2)/rdc_lane_ss.lib \
  $(2)/rdc_lane_tt.lib $(2)/rdc_lane_ff.lib $(3)/6_final.odb $(3)/6_final.gds $$views_sdc $$sdc_files \
  $(4)/report.json $(5)/report.json"; \
missing=""; \
for file in $$needed; do [ -f $$file ] || missing="$$missing $$file"; done; \
if [ -n "$$missing" ]; then echo "handoff $(1): missing$$missing"; exit 1; fi; \
rm -rf $$out; \
mkdir -p $$out/rdc_lane $$out/rdc_top $$out/sdc $$out/reports $$out/logs; \
echo "handoff $(1): databases, layouts and lane views"; \
cp $(2)/6_final.odb $$out/rdc_lane/6_final.odb; \
cp $(2)/6_final.gds $$out/rdc_lane/rdc_lane.gds; \
cp $(2)/rdc_lane.lef $(2)/rdc_lane.insertion $(2)/rdc_lane_ss.lib $(2)/rdc_lane_tt.lib $(2)/rdc_lane_ff.lib $$out/rdc_lane/; \
cp $(3)/6_final.odb $$out/rdc_top/6_final.odb; \
cp $(3)/6_final.gds $$out/rdc_top/rdc_top.gds; \
for corner in ss tt ff; do \
  echo "handoff $(1): lane netlists and parasitics, $$corner"; \
  $(call handoff_session,$$out/logs/rdc_lane_$$corner.log,DESIGN_NAME=rdc_lane BUILD_DIR=$$out/rdc_lane \
    FLOW_SDC=constraints/rdc_lane$(6)_func.sdc CORNERS=$$corner,flow/handoff.tcl); \
done; \
for corner in ss tt ff; do \
  echo "handoff $(1): top netlists and parasitics, $$corner"; \
  $(call handoff_session,$$out/logs/rdc_top_$$corner.log,DESIGN_NAME=rdc_top BUILD_DIR=$$out/rdc_top \
    FLOW_SDC=constraints/rdc_top$(6)_func.sdc CORNERS=$$corner LANE_DIR=$$out/rdc_lane LANE_VIEW=rdc_lane,flow/handoff.tcl); \
done; \
for corner in ss tt ff; do \
  echo "handoff $(1): top views, $$corner"; \
  $(call handoff_session,$$out/logs/rdc_top_views_$$corner.log,DESIGN_NAME=rdc_top BUILD_DIR=$$out/rdc_top \
    FLOW_SDC=$$views_sdc CORNERS=$$corner LANE_DIR=$$out/rdc_lane LANE_VIEW=rdc_lane,flow/top_abstract.tcl); \
done; \
for level in rdc_lane rdc_top; do \
  for corner in ss tt ff; do mv $$out/$$level/6_final_$$corner.spef $$out/$$level/$${level}_$$corner.spef; done; \
done; \
for level in rdc_lane rdc_top; do \
  signoff=$$([ $$level = rdc_lane ] && echo $(4) || echo $(5)); \
  for corner in ss tt ff; do \
    for mode in func shift; do \
      echo "handoff $(1): $$level budget references, $$mode at $$corner"; \
      $(call handoff_session,$$out/logs/references_$${level}_$${mode}_$$corner.log,HANDOFF_LEVEL=$$level \
        HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_SDC=constraints/$${level}$(6)_$$mode.sdc HANDOFF_DIR=$$out \
        HANDOFF_SIGNOFF=$$signoff,scripts/handoff_references.tcl); \
    done; \
  done; \
done; \
echo "handoff $(1): stand-alone SDC files by corner"; \
tclsh scripts/handoff_sdc.tcl $$out/logs/references $$out/sdc $(1) $$sdc_files || exit 1; \
tclsh scripts/check_sdc_sources.tcl $$out/sdc/ss $$out/sdc/tt $$out/sdc/ff || exit 1; \
for level in rdc_lane rdc_top; do \
  views=$$([ $$level = rdc_top ] && echo $$out/rdc_lane/rdc_lane_CORNER.lib); \
  for corner in ss tt ff; do \
    for mode in func shift; do \
      for file in $${level}$(6)_$$mode.sdc $(if $(6),$${level}_$$mode.sdc); do \
        compare=$$([ $$file = $${level}$(6)_$$mode.sdc ] && echo $$out/logs/references/$${level}_$${mode}_$$corner.sdc); \
        name=read_$${corner}_$${file%.sdc}; \
        env READ_NETLIST=$$out/$$level/$$level.v READ_DESIGN=$$level READ_CORNER=$$corner READ_VIEWS="$${views//CORNER/$$corner}" \
          READ_SDC=$$out/sdc/$$corner/$$file READ_WRITTEN=$$out/logs/$$name.sdc READ_COMPARE=$$compare \
          $(STA) -no_init -no_splash -exit scripts/handoff_read_sdc.tcl > $$out/logs/$$name.log 2>&1; \
        status=$$?; grep -h '^\(PASS\|FAIL\) ' $$out/logs/$$name.log || tail -n 5 $$out/logs/$$name.log; \
        [ $$status = 0 ] || { echo "handoff $(1): $$file does not read alone at $$corner, log $$out/logs/$$name.log"; exit 1; }; \
      done; \
    done; \
  done; \
done; \
echo "handoff $(1): clock figures"; \
tclsh scripts/handoff_clocks.tcl $$out $(4) $(5) > $$out/reports/clocks.txt || exit 1; \
echo "handoff $(1): timing and IR summary"; \
{ tclsh scripts/handoff_summary.tcl rdc_lane $(4) $(2)/6_final.odb && echo && \
  tclsh scripts/handoff_summary.tcl rdc_top $(5) $(3)/6_final.odb; } > $$out/reports/summary.txt || exit 1; \
cp $(4)/ir/VDD.log $$out/reports/rdc_lane_ir_VDD.log; \
cp $(4)/ir/VSS.log $$out/reports/rdc_lane_ir_VSS.log; \
cp $(5)/ir/VDD.log $$out/reports/rdc_top_ir_VDD.log; \
cp $(5)/ir/VSS.log $$out/reports/rdc_top_ir_VSS.log; \
cat $$out/reports/summary.txt $$out/reports/clocks.txt; \
(cd $$out && find rdc_lane rdc_top sdc reports -type f | sort | xargs sha256sum > SHA256SUMS); \
echo "handoff $(1): $$out"
endef

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------

handoff-a0:
	$(call handoff_revision,A0,$(LANE),$(TOP),$(A0_LANE_SIGNOFF),$(A0_TOP_SIGNOFF),)

# lane-b0 and top-b0 first bring A0's stages up to date, so an A0 stage
# whose scripts changed after its run is built again, and B0 then starts
# from that database. A BUILD folder of links to another build changes
# every stage's command, which builds A0 again through the links. Check
# make -n before handing off B0.
ifneq ($(wildcard mk/b0.mk),)
handoff-b0: lane-b0 top-b0
	$(call handoff_revision,B0,$(B0_LANE),$(B0_TOP),$(B0_LANE_SIGNOFF),$(B0_TOP_SIGNOFF),_b0)
else
handoff-b0:
	@echo "handoff B0: mk/b0.mk is missing, so there are no lane-b0 and top-b0 targets to build B0's databases"
	@exit 1
endif

# B0 is attempted even when A0 fails, so that one pass shows both.
handoff:
	@status=0; \
	$(MAKE) --no-print-directory handoff-a0 || status=1; \
	$(MAKE) --no-print-directory handoff-b0 || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# The SDC checks of the hand-off on small good and faulty inputs
handoff-cases:
	BUILD=$(BUILD) STA=$(STA) bash scripts/handoff_cases.sh
