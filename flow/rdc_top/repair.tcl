# ============================================================================
# repair.tcl : top timing repair with the clock trees built
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/reports.tcl
source [file dirname [info script]]/../common/clock.tcl
source [file dirname [info script]]/closing.tcl

# Port budgets are counted from the trees' mean arrival, so the SDC is read
# once the trees exist.
set ::clock_tree_built 1
load_stage 4_1_tree

# Scan hops within a leaf, before any hold repair
source [file dirname [info script]]/../scan_reorder.tcl

# Clock transitions first, so that hold is repaired on the final clocks:
# the tree's long leaves reached 119 ps, and one leaf of port registers
# spread over 140 um.
repair_clock_slew
detailed_placement

# The port budgets' reference is chosen when the SDC is read, at the mean
# clock arrival; each clock edit here is followed by a new reading, or the
# hold repair works to a stale mean (run 15e: the skid buffers' port inputs
# met hold in the repair session and missed by 57.6 ps at FF when read anew).
read_sdc $::flow_sdc
estimate_parasitics -placement

# Every scan hop from a flop's output into the next flop's scan input needs
# hold buffers, more than the resizer's default share of the cell count.
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length

# Repeaters whose nets cross the lane row stand in the strips, where the
# router runs those nets; the nets that grew by the move are repaired again.
source [file dirname [info script]]/strips.tcl
for {set round 1} {$round <= 3 && [snap_to_strips]} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
}
detailed_placement
estimate_parasitics -placement

# Setup repair swaps no pins. The rtl check failed on every database in
# which it had swapped the like pins of u_sequencer/_3004_ (an OR5), while
# each net there kept its value (run 22).
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_pin_swap -verbose

# Clock gates whose enables still arrive late are clocked later, where their
# registers' own paths leave room (gates.tcl), ahead of the hold repair that
# the later clock needs.
source [file dirname [info script]]/gates.tcl
if {[delay_late_gates $gate_skew_margin]} {
  detailed_placement
  read_sdc $::flow_sdc
  estimate_parasitics -placement
}
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent $hold_buffer_percent -verbose
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_pin_swap -verbose

# Buffers that timing repair put on nets across the lane row stand in the
# strips too; the two it left in run 15a were the worst transitions on the
# global route's parasitics (538 and 495 ps). Each pass that moves a buffer
# is followed by a repair of the nets it lengthened: in 15d a last pass
# moved repeaters with no repair after it, and they read up to 661 ps.
for {set round 1} {$round <= 3 && [snap_to_strips]} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
}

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
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match block_clock_*_buffer [$inst getName]]} {
    puts [format "Lane clock %s: registers at %.1f ps" [$inst getName] \
      [expr {[pin_arrival [$inst getName]/Y] + $lane_insertion}]]
  }
}
stage_paths 4_cts
report_clock_skew > $build_dir/reports/4_cts.skew

# Hold at FF across the clk_axi and clk_core crossing bank
foreach {from to} {clk_axi clk_core clk_core clk_axi} {
  report_checks -path_delay min -from [get_clocks $from] -to [get_clocks $to] -scenes ff \
    -group_path_count 3 -digits 1 >> $build_dir/reports/4_cts.crossing
}
