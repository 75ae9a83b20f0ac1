# ============================================================================
# place.tcl : lane global placement, scan chains and legal placement
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/reports.tcl

set step $::env(PLACE_STEP)

# ----------------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------------

if {$step eq "global"} {
  load_stage 2_floorplan

  set uniform [gpl::get_global_placement_uniform_density]
  set density [expr {$uniform + $density_addon * (1.0 - $uniform)}]
  puts [format "Placement density %.3f over a uniform %.3f" $density $uniform]
  global_placement -density $density -timing_driven -routability_driven

  set scan_domains [list clk_core $scan_chains 0]
  source [file dirname [info script]]/../scan_stitch.tcl

  estimate_parasitics -placement
  stage_figures 3_1_global_place
  save_stage 3_1_global_place
  exit
}

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------

load_stage 3_1_global_place
estimate_parasitics -placement

source [file dirname [info script]]/../common/fanout_tree.tcl
buffer_ports -inputs

# Each output drives the top's wire to a merge link or a neighbour lane, up to
# 71 um from the pin. A BUFx2 there gave 152.3 ps at SS (run 22), so every
# placement gets a driver sized for the longest of them.
buffer_ports -outputs -buffer_cell BUFx6f_ASAP7_75t_L
repair_design
repair_timing -setup -skip_last_gasp -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

stage_figures 3_place
stage_paths 3_place
report_design_area
save_stage 3_place
write_verilog $build_dir/3_place.v

stage_congestion 3_place
