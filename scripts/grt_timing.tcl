# ============================================================================
# grt_timing.tcl : a block's global-route stage timed on the global route's
# parasitics, in a session of its own
# ============================================================================
#
# The top's global-route stage only routes, and its own figures are the
# placement estimate's. This reads the stage again, routes it globally once
# more and reports setup at SS, hold at FF and transition violators on the
# global route's parasitics (runs/run13_top_tree.rst).

source [file dirname [info script]]/../flow/$::env(DESIGN_NAME)/setup.tcl
source [file dirname [info script]]/../flow/$::env(DESIGN_NAME)/closing.tcl
if {![info exists grt_args]} {
  set grt_args {}
}
set ::clock_tree_built 1
load_stage 5_1_grt
set_propagated_clock [all_clocks]
global_route -congestion_iterations 50 {*}$grt_args
estimate_parasitics -global_routing
foreach {delay scene} {max ss min ff} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 5000 \
               -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no constrained path at $scene"
  }
  set count 0
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      incr count
      set total [expr {$total + $slack}]
    }
  }
  puts [format "GRT parasitics %s %s: worst %.1f ps, %d endpoints below 0, TNS %.1f" \
          $delay $scene [get_property [lindex $paths 0] slack] $count $total]
}
report_check_types -max_slew -violators > $build_dir/reports/5_1_grt.grt_slew
set count 0
set file [open $build_dir/reports/5_1_grt.grt_slew]
foreach line [split [read $file] "\n"] {
  if {[string match *VIOLATED* $line]} {
    incr count
  }
}
close $file
puts "slew violators (GRT parasitics): $count"
report_checks -path_delay max -scenes ss -group_path_count 5 -format end
