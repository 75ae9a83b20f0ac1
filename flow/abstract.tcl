# ============================================================================
# abstract.tcl : lane LEF abstract and one-corner Liberty model
# ============================================================================

source [file dirname [info script]]/rdc_lane/setup.tcl

set stage  $::env(ABSTRACT_STAGE)
set view   $::env(VIEW_NAME)
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "the lane's views are written one corner a session"
}

read_db $build_dir/$stage.odb

# The views carry no driving cell on any input. A driver on the clock port
# would be counted into every arc of the model, which hides hold at the top.
set ::rdc_views 1
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $flow_sdc
set_parasitics
if {$stage eq "6_final"} {
  read_spef $build_dir/6_final.spef
} else {
  estimate_parasitics -placement
}

# write_timing_model counts source latency into the model, so it is zeroed.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${view}_$corner -cell_name rdc_lane $build_dir/${view}_$corner.lib

# The top balances its tree against the lane's mean register insertion.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$view.lef
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set file [open $build_dir/$view.insertion w]
  puts $file [format "%.1f" [expr "([join $arrivals +]) / [llength $arrivals]"]]
  close $file
}
