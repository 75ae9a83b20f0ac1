# ============================================================================
# route.tcl : global route with repair, then detailed route
# ============================================================================

source [file dirname [info script]]/../$::env(DESIGN_NAME)/setup.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/../$::env(DESIGN_NAME)/closing.tcl

set step $::env(ROUTE_STEP)

# The repairs at global route read its parasitics, unless the block's
# settings name the placement estimate instead.
if {![info exists grt_parasitics]} {
  set grt_parasitics -global_routing
}
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------

if {$step eq "global"} {
  load_stage 4_cts
  source [file dirname [info script]]/clock.tcl
  if {![info exists grt_clock_slew] || $grt_clock_slew} {
    repair_clock_slew
    detailed_placement
  }

  # A block's own edits, where it has them, are made on the placement
  # estimate ahead of the global route: made after it, edits outside the
  # resizer left the next repair on EST-0104 (inconsistent parasitics).
  set edits [file dirname [info script]]/../$::env(DESIGN_NAME)/route_edits.tcl
  if {[file exists $edits]} {
    estimate_parasitics -placement
    source $edits
    detailed_placement
  }

  pin_access
  if {![info exists grt_args]} {
    set grt_args {}
  }
  global_route -congestion_iterations 50 -verbose {*}$grt_args \
    -congestion_report_file $build_dir/reports/5_1_grt.congestion.rpt
  estimate_parasitics $grt_parasitics

  # Repairs on the global route's parasitics, unless the block's settings
  # leave them to its tree stage
  if {![info exists grt_repairs] || $grt_repairs} {
    repair_design -slew_margin $slew_margin
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics $grt_parasitics

    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -verbose
    repair_timing -hold -hold_margin $hold_margin -allow_setup_violations \
      -max_buffer_percent $hold_buffer_percent -verbose

    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_grt.repaired.rpt
    estimate_parasitics $grt_parasitics
  }

  # Clock wires judged on the global route's layers, where a block asks for
  # it: the placement estimate reads every clock wire on one layer.
  if {[info exists grt_routed_clock_slew] && $grt_routed_clock_slew} {
    set ::clock_slew_parasitics -global_routing
    repair_clock_slew
    set ::clock_slew_parasitics -placement
    estimate_parasitics $grt_parasitics
  }
  save_stage 5_1_grt
  write_guides $build_dir/5_1_grt.guide

  stage_figures 5_1_grt
  hold_figures 5_1_grt
  stage_paths 5_1_grt
  exit
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

load_stage 5_1_grt
read_guides $build_dir/5_1_grt.guide

detailed_route \
  -output_drc           $build_dir/reports/5_2_route.drc \
  -droute_end_iter      64 \
  -verbose 1

set violations 0
if {[file exists $build_dir/reports/5_2_route.drc]} {
  set file [open $build_dir/reports/5_2_route.drc]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
file mkdir $build_dir/reports
set file [open $build_dir/reports/5_2_route.figures w]
puts $file [format "%-22s %d" router_violations $violations]
close $file
puts [format "%-22s %d" router_violations $violations]
save_stage 5_2_route
