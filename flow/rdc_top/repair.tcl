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
# spread over 140 um. Every clock pin counts, not only the registers'.
source [file dirname [info script]]/strips.tcl
repair_clock_slew
detailed_placement
repeat_clock_wires $clock_wire_length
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

# The late gates move the top's mean arrival, so the lanes' feeds are
# delayed again to meet it, as the tree stage did.
for {set round 1} {$round <= $skew_rounds} {incr round} {
  set top_mean [register_mean clk_core]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match block_clock_*_buffer [$inst getName]]} {
      continue
    }
    set arrival [expr {[pin_arrival [$inst getName]/Y] + $lane_insertion}]
    set count [expr {int(round(($top_mean - $arrival) / $skew_step))}]
    if {$arrival < $top_mean - $skew_tolerance && $count > 0} {
      puts [format "Lane feed %s: registers at %.1f ps against %.1f ps, %d delay buffers" \
        [$inst getName] $arrival $top_mean $count]
      delay_pin [$inst getName] A $count
      incr moved
    }
  }
  if {!$moved} {
    break
  }
  detailed_placement
  read_sdc $::flow_sdc
  estimate_parasitics -placement
}

# Hold is repaired with the kit's delay cell HB2xp67, which gives a
# picosecond for less area than a BUFx2 chain (18.7 ps at FF in 0.073 um2,
# against 10.2 ps for BUFx2). HB4xp67 gives more still, but its 77 ps steps
# at SS broke setup, and the setup repair that follows swapped those cells
# for fast buffers and undid the hold repair (run 24a, -64.2 ps at FF). The
# delay cells are barred from every other repair, since their pins are as
# hard to reach as the other xp cells'.
set hold_cells HB2xp67_ASAP7_75t_L
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent $hold_buffer_percent -verbose
set_dont_use $hold_cells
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

# Clock buffers that the strips moved leave no long clock wire behind.
if {[repeat_clock_wires $clock_wire_length]} {
  detailed_placement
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
clock_pin_figures 4_cts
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
