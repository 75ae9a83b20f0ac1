# ============================================================================
# top_abstract.tcl : top LEF abstract and one-corner Liberty model
# ============================================================================

source [file dirname [info script]]/rdc_top/setup.tcl
source [file dirname [info script]]/common/parasitics.tcl

set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "the top's views are written one corner a session"
}

# RVT views, which the top's final ECO swaps cells to
set kit_corner [string toupper $corner]
read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_RVT_${kit_corner}_nldm_211120.lib.gz
read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_220122.lib.gz
read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_RVT_${kit_corner}_nldm_211120.lib.gz
read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_RVT_${kit_corner}_nldm_211120.lib.gz
read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${kit_corner}_nldm_220123.lib

# The views carry no driving cell on any input. The top's port file sets
# one on every input, clk_core and clk_axi included, and write_timing_model
# would count its delay into every arc of the model, which hides hold at the
# chip. The command is made a no-op for this session only.
proc set_driving_cell {args} {}

set ::clock_tree_built 1
load_stage 6_final
read_corner_parasitics 6_final

# write_timing_model counts source latency into the model, so it is zeroed.
# Its setup and hold values carry no OCV derate, where the lane's views are
# raised by the derates' cost (abstract.tcl).
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rdc_top_$corner -cell_name rdc_top $build_dir/rdc_top_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/rdc_top.lef
}

# ----------------------------------------------------------------------------
# Clock figures
# ----------------------------------------------------------------------------

# Early and late mean arrival at the top's own registers of each clock and at
# the lanes' clock pins. A lane register adds the lane's own insertion.
proc mean_arrival {pins} {
  set early {}
  set late  {}
  foreach pin $pins {
    lappend early [get_property $pin arrival_min_rise]
    lappend late  [get_property $pin arrival_max_rise]
  }
  return [list [llength $pins] [expr "([join $early +]) / [llength $early]"] \
            [expr "([join $late +]) / [llength $late]"]]
}

set lines [list [format "%-26s %6s %8s %8s" point count early_ps late_ps]]
foreach clock {clk_core clk_axi} {
  set pins [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"]
  lappend lines [format "%-26s %6d %8.1f %8.1f" ${clock}_registers {*}[mean_arrival $pins]]
}
lappend lines [format "%-26s %6d %8.1f %8.1f" clk_core_lane_pins {*}[mean_arrival [get_pins g_lane*/clk_core]]]

# Worst slack between the clocks, which bounds their skew at the pins
foreach {delay check} {max setup min hold} {
  foreach {from to} {clk_core clk_axi clk_axi clk_core} {
    set path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay]
    lappend lines [format "%-26s %6s %8.1f" ${check}_${from}_to_${to} "" [get_property $path slack]]
  }
}

set file [open $build_dir/rdc_top_$corner.clocks w]
puts $file [join $lines "\n"]
close $file
puts "Clock figures at $corner"
puts [join $lines "\n"]
