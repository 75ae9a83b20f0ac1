# ============================================================================
# corner_figures.tcl : worst slacks of a stage, one corner a session
# ============================================================================

source [file dirname [info script]]/../$::env(DESIGN_NAME)/setup.tcl
source [file dirname [info script]]/parasitics.tcl

set stage  $::env(FIGURES_STAGE)
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "corner figures are read one corner a session"
}

# RVT views, which the top's final ECO swaps cells to
set kit_corner [string toupper $corner]
read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_RVT_${kit_corner}_nldm_211120.lib.gz
read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_220122.lib.gz
read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_RVT_${kit_corner}_nldm_211120.lib.gz
read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_RVT_${kit_corner}_nldm_211120.lib.gz
read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${kit_corner}_nldm_220123.lib

set ::clock_tree_built 1
load_stage $stage
read_corner_parasitics $stage

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set scene [sta::find_scene $corner]
set file [open $build_dir/reports/$stage.figures a]
foreach {delay label} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $delay]]
  set line [format "%-22s %.1f" ${label}_alone_${corner}_ps $worst]
  puts $line
  puts $file $line
}
close $file
