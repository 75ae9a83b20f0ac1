# ============================================================================
# cts.tcl : lane clock tree and repair after it
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/reports.tcl
source [file dirname [info script]]/../common/clock.tcl
source [file dirname [info script]]/closing.tcl

load_stage 3_place
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set sram_clocks [detach_macro_clocks]

set balance [expr {$cts_balance_levels ? "-balance_levels" : ""}]
clock_tree_synthesis {*}$balance \
  -buf_list              $cts_buffers \
  -root_buf              $cts_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size  $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -repair_clock_nets

attach_macro_clocks $sram_clocks
detailed_placement
set_propagated_clock [all_clocks]

# Every clock pin, the tree's own buffer and gate inputs and the SRAMs'
# included, is brought under the slew target before the leaves are
# balanced. The tree builder hangs two packer port registers on level nets
# 106 and 125 um from their buffers (115.4 ps), where run 28's routed ECO
# stage put a clock buffer ahead of one (61.2 ps of port skew) and routed
# the block a second time.
repair_clock_slew
detailed_placement
balance_leaves clk_core

# The split buffers of far registers are fed again nearer the mean
advance_split_registers clk_core $split_late_limit $split_reach
detailed_placement

# ----------------------------------------------------------------------------
# Repair with the tree built
# ----------------------------------------------------------------------------

# Port budgets are counted from the tree's mean arrival, so the SDC is read
# again once the tree exists.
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
stage_paths 4_cts
report_clock_skew > $build_dir/reports/4_cts.skew
