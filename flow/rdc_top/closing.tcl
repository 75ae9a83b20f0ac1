# ============================================================================
# closing.tcl : top clock tree and repair settings
# ============================================================================

# Clock tree
set cts_buffers          {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer      BUFx24_ASAP7_75t_L
set cts_buffer_distance  150
set cts_cluster_size     30
set cts_cluster_diameter 50
set cts_gate_cluster_size     10
set cts_gate_cluster_diameter 80
set block_clock_buffer   BUFx16f_ASAP7_75t_L
set clock_wire_length    100
# A sink further than this from its leaf buffer (um, Manhattan) moves to a
# nearer leaf: the tree's clusters are at most cts_cluster_diameter wide.
set far_sink_limit       40.0
# A leaf later than the median leaf by more than this (ps, SS) moves to a
# net within reach (um) that brings it at most late_sink_early ahead of the
# median, which leaf balancing then makes up. A register that late moves
# only to a leaf within late_register_reach.
set late_sink_limit      50.0
set late_sink_reach      200.0
set late_sink_early      150.0
set late_register_reach  60.0
# clk_core's upper levels built by the flow along the strips (trunk.tcl),
# or by the tree builder
set clock_trunk          0
# clk_core's ungated leaf buffers
set core_leaf_pattern    [expr {$clock_trunk ? "clkbuf_leaf_*trunk_*" : "clkbuf_leaf_*_clk_core_regs"}]
set twin_offset          1.08

# The lane's mean register insertion at SS, from its views
set file [open $lane_dir/$lane_view.insertion]
set lane_insertion [string trim [read $file]]
close $file

# Leaf balancing
set skew_buffer          BUFx2_ASAP7_75t_L
set skew_step            15.0
set skew_tolerance       8.0
# One buffer a leaf a round: the tree's leaves spread over 190 ps, and after
# eight rounds the earliest stood 75 ps short of the target, which left
# 8,047 hold misses at FF for repair (run 13a).
set skew_rounds          14
# A late clock gate is delayed by its enable's miss plus this margin (ps),
# and by at most its registers' launch slack less the margin.
set gate_skew_margin     20.0

# Clock slew at the slow corner, under the 60 ps limit
set clock_slew_target    54.0
set clock_split_buffer   BUFx8_ASAP7_75t_L
# Register clock pins further than this (um) from their leaf buffer get a
# buffer of their own beside them in the tree stage (cts.tcl).
set clock_sink_reach     25.0

# Transitions are repaired to 100 ps, a third under the 150 ps limit, so
# that the long transport nets already meet B0's limit in A0.
set slew_margin          34
# Long nets are repeated at most this far apart (um, the estimate's length):
# on the global route's parasitics, a 82.5 fF net from one repeater to the
# next took 515 ps (run 13e), since the top's nets cross the lane row only in
# the strips and channels and the estimate does not see the detour.
set max_wire_length      80
# Data nets are split above this many loads in the repair stage; 41 nets had
# more in run 35.
set top_max_fanout       32
# Data loads over this on the global route's parasitics get a repeater in
# the global-route stage's slew session (grt_slew.tcl): 153 loads on 17 nets
# in run 35's global route, against 41 over 130 ps
set grt_slew_limit       115.0

# Flops clocked from the head of their leaf's skew chain (repair.tcl): the
# core reset synchronizer's output flop
set early_launch_flops   {u_core_reset/_7_}

# The placement estimate's signal wires. Against the global route's
# parasitics, on the 20% of register data pins that the latest arrivals
# reach, the platform's average read +5.9 ps late in the mean (rms 20.6 ps)
# after the tree stage's repair, and M4's values -0.6 ps (rms 19.2 ps), the
# closest of the platform's layers and mixes (scripts/rc_calibrate.tcl,
# runs/run33_top_rc.rst). The top's estimate therefore takes M4's values
# from the repair stage on. The tree stage keeps the platform's: built with
# M4's, its median leaf came 112 ps later and its leaves spread over 606 ps
# against 480 ps (run 33), and cts.tcl clears signal_wire_layer.
set signal_wire_layer    M4
if {[info commands set_kit_parasitics] eq ""} {
  rename set_parasitics set_kit_parasitics
}
proc set_parasitics {} {
  set_kit_parasitics
  if {[info exists ::signal_wire_layer]} {
    set_wire_rc -signal -layer $::signal_wire_layer
  }
}

# Repair margins in ps
set setup_margin         5
set hold_margin          10
set hold_buffer_percent  60
# The SDC's hold uncertainty (ps), and what the repair stage adds to it at
# each lane's clock pin, lanes 0 to 7 (repair.tcl): the routed clock's lead
# at the top's registers over each lane's pin in run 35, 0 to 27 ps, with
# at least 15 ps
set hold_uncertainty     5.0
set lane_hold_extra      {22 22 30 30 15 15 15 15}

# At global route the top is not repaired again: on the global route's
# parasitics repair_design stopped on EST-0104 (inconsistent parasitics
# state), and on the placement estimate, which the tree stage has repaired
# to already, the incremental global router crashed after it (signal 11 in
# addDirtyNet, from detailed_placement). Its transitions, setup and hold
# are repaired in the tree stage, clock transitions included.
set grt_parasitics       -placement

# Global routing assigns layers by resistance, with the worst tenth of nets
# by slack routed first. With the stock layer assignment the long transport
# nets took M2 and M4, where a micron costs 2 to 4 times the resistance of
# M6: run 13g read -385.4 ps of setup and -229.5 ps of hold on its global
# route's parasitics, and -119.1 ps and -140.5 ps so routed (runs/run15).
set grt_args             {-resistance_aware -critical_nets_percentage 10}
set grt_clock_slew       0
set grt_repairs          0
