# ============================================================================
# mode_figures.tcl : one mode's slack on an A0 or B0 database
# ============================================================================

source [file dirname [info script]]/../$::env(DESIGN_NAME)/setup.tcl
source [file dirname [info script]]/$design_name.tcl

set mode     $::env(B0_MODE)
set revision $::env(B0_REVISION)

set ::clock_tree_built 1
read_db $::env(B0_DB)
set_parasitics
foreach corner $corners {
  read_spef -corner $corner $build_dir/$::env(B0_SPEF)_$corner.spef
}

# The port budgets' reference register is picked when the SDC is read, so
# it is read once the extraction is in.
read_sdc [file dirname $flow_sdc]/${design_name}_b0_$mode.sdc

foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach {delay check} {max setup min hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $delay]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $delay]]
    puts [format "B0 figure %s_worst_%s_%s_%s_ps %.1f" $check $mode $corner $revision $worst]
    puts [format "B0 figure %s_tns_%s_%s_%s_ps %.1f" $check $mode $corner $revision $total]
  }
}
