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

# The core reset leaves its synchronizer's output flop for every top
# register with a synchronous reset, across the die: on the global route's
# parasitics that data path took 884 ps over about 20 repeaters, and leaf
# balancing had delayed the flop's leaf by seven skew buffers to the
# registers' mean, so the reset reached u_flow's lane registers 70.9 ps late
# (runs/run33_top_rc.rst). Each flop named in early_launch_flops is clocked
# from the head of its leaf's skew chain instead, ahead of the leaf buffer,
# and launches about 190 ps earlier; hold repair below covers the reset's
# near loads, and its path from the first synchronizer flop gains the same
# hold margin.
proc early_launch {flop} {
  set block [ord::get_db_block]
  set inst [$block findInst $flop]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    error "early launch: no flop $flop"
  }
  set iterm [$inst findITerm CLK]
  set leaf [net_driver [$iterm getNet]]
  if {$leaf eq "NULL" || [$leaf findITerm A] eq "NULL"} {
    error "early launch: $flop has no leaf buffer"
  }
  set net [[$leaf findITerm A] getNet]
  set skipped 1
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match skew_* [$driver getName]] || [$driver findITerm A] eq "NULL"} {
      break
    }
    set net [[$driver findITerm A] getNet]
    incr skipped
  }
  $iterm disconnect
  $iterm connect $net
  puts "Early launch: $flop moved from [[[$leaf findITerm Y] getNet] getName] to [$net getName], $skipped clock cells ahead"
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
foreach flop $early_launch_flops {
  early_launch $flop
}

# The port budgets' reference is chosen when the SDC is read, at the mean
# clock arrival; each clock edit here is followed by a new reading, or the
# hold repair works to a stale mean (run 15e: the skid buffers' port inputs
# met hold in the repair session and missed by 57.6 ps at FF when read anew).
read_sdc $::flow_sdc
estimate_parasitics -placement

# Data nets of more than top_max_fanout loads are split: run 35's lane-7
# merge-link select net (one BUFx24 to 48 OA21 inputs in 19 by 8 um) read
# 74 ps on the global route's parasitics and 153.4 ps routed, over 77 um of
# M2 to M4 with 231 vias (runs/run36_top_closure.rst).
set_max_fanout $top_max_fanout [current_design]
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

# Port registers and the core reset synchronizer that stand late are hung
# on a nearby net of their own gated tree that reaches them nearer the port
# budgets' mean. Leaf balancing only delays early leaves, and a late input
# register misses hold at FF (run 24b: the reference port registers up to
# 78.9 ps after the mean at SS, ref_valid short by 49.3 ps). The
# synchronizer launches the core reset across the die into the worst setup
# paths, so it must not stand late either.
source [file dirname [info script]]/ports.tcl
proc port_clocks {pin_name} {
  if {[catch {get_property [get_pins $pin_name] clocks} clocks]} {
    set clocks [get_property [get_pins $pin_name] clock_domains]
  }
  return [lsort -unique [lmap clock $clocks {get_name $clock}]]
}
# A register more than port_tree_limit after the mean (ps, SS) moves to a
# net within reach (um) of the net's driver, BUFx8 and larger or weaker,
# behind at most port_tree_steps balancing buffers, so that it lands within
# port_tree_goal of the mean. A net nearby can be early or late by a whole
# branch, hence the balancing buffers, about 19 ps a BUFx2 at SS.
set port_tree_limit      20.0
set port_tree_goal       10.0
set port_tree_reach      50.0
set port_tree_weak_reach 15.0
set port_tree_steps      8
set port_tree_step       19.0
set port_mean [top_port_mean]
set port_nets [dict create]
foreach net [clock_network_nets] {
  set driver ""
  set lane_feed 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[regexp {^(block_clock|lane_feed)} [[$iterm getInst] getName]]} {
      set lane_feed 1
    }
  }
  if {$driver eq "" || $lane_feed || ![regexp {^BUFx(\d+)} [[$driver getMaster] getName]]} {
    continue
  }
  if {[port_clocks [$driver getName]/Y] ne "clk_core"} {
    continue
  }
  dict lappend port_nets [leaf_gate $net] [list $net $driver [pin_arrival [$driver getName]/Y]]
}

set port_flops [top_port_registers]
foreach path [unit_paths reset_sync] {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $path/* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]
        && [port_clocks [$inst getName]/CLK] eq "clk_core"} {
      lappend port_flops [$inst getName]
    }
  }
}
set port_plans {}
set port_left {}
foreach flop [lsort -unique $port_flops] {
  set iterm  [sta::sta_to_db_pin [get_pins $flop/CLK]]
  set inst   [$iterm getInst]
  set net    [$iterm getNet]
  set late   [expr {[top_arrival $flop] - $port_mean}]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$late <= $port_tree_limit || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set below [pin_arrival [$driver getName]/Y]
  lassign [inst_centre $inst] x y
  set best ""
  set best_late $late
  set best_steps 0
  set gate [leaf_gate $net]
  if {![dict exists $port_nets $gate]} {
    puts [format "Port register %s: %.1f ps after the mean, no net of its tree" $flop $late]
    continue
  }
  foreach candidate [dict get $port_nets $gate] {
    lassign $candidate other_net other_driver arrival
    lassign [inst_centre $other_driver] dx dy
    regexp {^BUFx(\d+)} [[$other_driver getMaster] getName] -> strength
    set reach [expr {$strength >= 8 ? $port_tree_reach : $port_tree_weak_reach}]
    set estimate [expr {$late - $below + $arrival}]
    set steps [expr {$estimate < 0 ? min(int(round(-$estimate / $port_tree_step)), $port_tree_steps) : 0}]
    set estimate [expr {$estimate + $steps * $port_tree_step}]
    if {$other_net eq $net || abs($dx - $x) + abs($dy - $y) > $reach || abs($estimate) > $port_tree_goal} {
      continue
    }
    if {abs($estimate) + $steps < abs($best_late) + $best_steps} {
      set best $other_net
      set best_late $estimate
      set best_steps $steps
    }
  }
  if {$best eq ""} {
    puts [format "Port register %s: %.1f ps after the mean, no net within reach" $flop $late]
    continue
  }
  puts [format "Port register %s: %.1f ps after the mean on %s, about %+.1f ps on %s behind %d buffers" \
    $flop $late [$net getName] $best_late [$best getName] $best_steps]
  lappend port_plans [list $iterm $best $best_steps]
  lappend port_left [$net getName]
}

# Every decision is taken before any edit, and the balancing buffers go in
# once the estimate has seen the moves (EST-0104).
foreach plan $port_plans {
  lassign $plan iterm net steps
  $iterm disconnect
  $iterm connect $net
}
estimate_parasitics -placement
foreach plan $port_plans {
  lassign $plan iterm net steps
  delay_pin [[$iterm getInst] getName] CLK $steps
}
set port_moves [llength $port_plans]

# Buffers left driving nothing go, with their nets.
foreach name [lsort -unique $port_left] {
  set net [[ord::get_db_block] findNet $name]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [[lindex [$net getITerms] 0] isOutputSignal]} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set above [[$driver findITerm A] getNet]
    puts "Port registers: [$driver getName] removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $above
  }
}
if {$port_moves} {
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
#
# The placement estimate reads the top's register clocks 25.4 ps later than
# the routed extraction does at FF (run 35, mean over 11,484 clk_core
# register pins; the halo registers 35.4 ps), and the lanes' clock pins,
# behind their feeds, only 0 to 26 ps later, so a top register's path into a
# lane loses that difference once routed: lane 2's halo inputs read +17.2 ps
# here and -10.2 ps routed, before the final stage's swaps. The lanes' clock
# pins carry a hold uncertainty raised by lane_hold_extra (ps, lanes 0 to 7)
# for this repair only (runs/run36_top_closure.rst).
set lane_clock_pins {}
foreach index {0 1 2 3 4 5 6 7} extra $lane_hold_extra {
  set pin [get_pins "g_lane\\\[$index\\\].u_lane/clk_core"]
  lappend lane_clock_pins $pin
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $extra}] $pin
}
set hold_cells HB2xp67_ASAP7_75t_L
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent $hold_buffer_percent -verbose
set_dont_use $hold_cells
unset_clock_uncertainty -hold $lane_clock_pins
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
