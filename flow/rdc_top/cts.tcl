# ============================================================================
# cts.tcl : top clock trees, lane clock feeds and repair
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/reports.tcl
source [file dirname [info script]]/../common/clock.tcl
source [file dirname [info script]]/closing.tcl

load_stage 3_place
estimate_parasitics -placement
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The lanes are taken off the tree, so that they are not balanced as macros
# against the top's clock gates.
set lane_clocks [block_clock_pins rdc_lane clk_core]

clock_tree_synthesis \
  -buf_list              $cts_buffers \
  -root_buf              $cts_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size  $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -repair_clock_nets

set lane_buffers [attach_block_clocks $lane_clocks]
repair_clock_nets -max_wire_length $clock_wire_length
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Lane insertion
# ----------------------------------------------------------------------------

# A lane's registers see its pin's arrival plus the lane's own insertion.
# The top's registers are delayed by a chain ahead of the tree's root buffer
# until they meet the latest lane, and each earlier lane's feed is then
# delayed to the same mean.
proc lane_arrivals {} {
  set arrivals {}
  foreach buffer $::lane_buffers {
    lappend arrivals [expr {[pin_arrival [$buffer getName]/Y] + $::lane_insertion}]
  }
  return $arrivals
}

set root_buffer ""
foreach iterm [[$block findNet clk_core] getITerms] {
  if {[lsearch -exact $lane_buffers [$iterm getInst]] < 0} {
    set root_buffer [[$iterm getInst] getName]
  }
}

set lane_latest [tcl::mathfunc::max {*}[lane_arrivals]]
set top_mean    [register_mean clk_core]
puts [format "Lane registers at %.1f ps latest, top registers at %.1f ps mean" $lane_latest $top_mean]
if {$lane_latest - $top_mean > $skew_tolerance} {
  set count [expr {int(ceil(($lane_latest - $top_mean) / $skew_step))}]
  delay_pin $root_buffer A $count
  estimate_parasitics -placement
}

for {set round 1} {$round <= $skew_rounds} {incr round} {
  set top_mean [register_mean clk_core]
  set moved 0
  foreach buffer $lane_buffers arrival [lane_arrivals] {
    puts [format "Round %d: %s registers at %.1f ps against %.1f ps" $round [$buffer getName] $arrival $top_mean]
    if {$arrival < $top_mean - $skew_tolerance} {
      delay_pin [$buffer getName] A 1
      incr moved
    }
  }
  estimate_parasitics -placement
  if {$moved == 0} {
    break
  }
}

balance_leaves clk_core
balance_leaves clk_axi

# clk_axi rises with every second clk_core edge and its registers face
# clk_core registers across the crossing bank, so its tree is matched to
# the clk_core registers' mean.
set axi_root ""
foreach iterm [[$block findNet clk_axi] getITerms] {
  if {[$iterm isInputSignal]} {
    set axi_root [[$iterm getInst] getName]
  }
}
set gap [expr {[register_mean clk_core] - [register_mean clk_axi]}]
puts [format "clk_axi registers %.1f ps ahead of clk_core registers" $gap]
if {$gap > $skew_tolerance} {
  delay_pin $axi_root A [expr {int(round($gap / $skew_step))}]
}
detailed_placement

# ----------------------------------------------------------------------------
# Repair with the trees built
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -verbose
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -verbose
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
save_stage 4_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

stage_figures 4_cts
hold_figures 4_cts
clock_figures 4_cts
foreach buffer $lane_buffers arrival [lane_arrivals] {
  puts [format "Lane clock %s: registers at %.1f ps" [$buffer getName] $arrival]
}
stage_paths 4_cts
report_clock_skew > $build_dir/reports/4_cts.skew

# Hold at FF across the clk_axi and clk_core crossing bank
foreach {from to} {clk_axi clk_core clk_core clk_axi} {
  report_checks -path_delay min -from [get_clocks $from] -to [get_clocks $to] -scenes ff \
    -group_path_count 3 -digits 1 >> $build_dir/reports/4_cts.crossing
}
