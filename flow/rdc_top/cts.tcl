# ============================================================================
# cts.tcl : top clock trees, lane clock feeds and the clk_axi twin
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/reports.tcl
source [file dirname [info script]]/../common/clock.tcl
source [file dirname [info script]]/closing.tcl

# The tree is built and balanced on the platform's signal wire estimate
# (closing.tcl)
unset ::signal_wire_layer

load_stage 3_place
estimate_parasitics -placement
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The lanes are taken off the tree, so that they are not balanced as macros
# against the top's clock gates.
set lane_clocks [block_clock_pins rdc_lane clk_core]

# With clock_trunk set, clk_core's upper levels run along the strips
# (trunk.tcl), and the tree builder builds below the trunk's taps, below
# every clock gate and from clk_axi's port; else the tree builder builds the
# whole tree. The stock spacing and the small buffers gave the top's
# registers 809 ps of mean insertion; larger buffers 150 um apart and wider
# clusters of clock gates took it to 519 ps on the same placement.
source [file dirname [info script]]/strips.tcl
source [file dirname [info script]]/trunk.tcl
set cts_roots {}
if {$clock_trunk} {
  set tap_nets  [build_trunk clk_core]
  set cts_roots [list -clk_nets [join [concat $tap_nets [gated_clock_nets] clk_axi] " "]]
}
clock_tree_synthesis {*}$cts_roots \
  -buf_list              $cts_buffers \
  -root_buf              $cts_root_buffer \
  -distance_between_buffers $cts_buffer_distance \
  -sink_clustering_enable \
  -sink_clustering_size  $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_gate_cluster_size \
  -macro_clustering_max_diameter $cts_gate_cluster_diameter \
  -repair_clock_nets

# Sinks hung on a distant leaf move to the nearest leaf of their own tree.
reassign_far_sinks $core_leaf_pattern $far_sink_limit
reassign_far_sinks clkbuf_leaf_*_clk_axi* $far_sink_limit

# Tree buffers whose nets cross the lane row stand in the strips, where the
# router runs those nets.
snap_to_strips

# The tree's root buffer is the port's only load until the lanes join.
set root_buffer ""
foreach iterm [[$block findNet clk_core] getITerms] {
  if {[$iterm isInputSignal]} {
    set root_buffer [$iterm getInst]
  }
}

# Each lane's feed ends on a buffer of its own beside the lane's pin, below
# a balanced tree from the clock port (trunk.tcl), and the long wires of the
# port's nets are repeatered.
set lane_buffers [attach_block_clocks $lane_clocks]
build_lane_feed clk_core $lane_buffers
repair_clock_nets -max_wire_length $clock_wire_length
detailed_placement
if {[snap_to_strips]} {
  repair_clock_nets -max_wire_length $clock_wire_length
  detailed_placement
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The trees below the taps start together; then the clock transitions are
# repaired ahead of the leaf balancing, since a split leaf comes later (the
# split leaves of run 15a stood up to 85 ps after the balanced ones).
if {$clock_trunk} {
  balance_trunk $tap_nets
}
# Long clock wires are repeated on both sides of the slew repair, whose
# split buffers stand at their sinks' centre, away from their driver.
repeat_clock_wires $clock_wire_length
detailed_placement
repair_clock_slew
detailed_placement
repeat_clock_wires $clock_wire_length
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Late leaves
# ----------------------------------------------------------------------------

# The tree builder can feed a group of sinks from a branch at the far end of
# the die. The halo registers in the channels west of the clock port hung
# below clkbuf_3_2_0_clk_core_regs at x = 724 um, behind up to 20 repeaters
# along the north strip, and stood up to 407 ps after the registers' mean
# (lane 0's reset register 523 ps). Leaf balancing only delays early leaves,
# so a late leaf is hung on a nearby net of the same gated tree that brings
# it near the median leaf, and balancing then makes up the rest. A register
# still late after that moves onto the nearest punctual leaf.
set lane_nets [lmap buffer $lane_buffers {[[$buffer findITerm Y] getNet] getName}]
for {set round 1} {$round <= 2} {incr round} {
  lassign [hang_late_sinks clk_core $lane_nets $late_sink_limit $late_sink_reach $late_sink_early \
    $late_register_reach] leaf_moves register_moves
  if {$leaf_moves + $register_moves == 0} {
    break
  }
  detailed_placement
  repeat_clock_wires $clock_wire_length
  detailed_placement
  # Every clock pin is judged here, the tree's own buffer inputs too: the
  # moved leaves left repeaters on longer nets, and one input read 65.4 ps.
  set clock_slew_all_pins 1
  repair_clock_slew
  set clock_slew_all_pins 0
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Far sinks
# ----------------------------------------------------------------------------

# A register clock pin far from its leaf buffer gets a buffer of its own
# beside it, with the other far pins of that leaf within clock_split_span.
# Run 35's leaf clknet_leaf_28_clk_core_regs fed 33 halo registers around
# its buffer and five more 28 to 53 um away (u_core_reset/_6_ and four
# u_boundary registers): the placement estimate read 43 to 48 ps there, the
# routed extraction 67 ps at SS, over the 60 ps limit; on every other leaf
# the two stayed within 6 ps (runs/run36_top_closure.rst). Balancing below
# counts the new buffers.
proc split_far_sinks {reach} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_split_buffer]
  set far [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      continue
    }
    # Lanes and SRAMs are fed beside their pin.
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [inst_centre $inst] x y
    lassign [inst_centre [sta::sta_to_db_inst [get_cells -of_objects $driver]]] dx dy
    if {abs($x - $dx) + abs($y - $dy) > $reach} {
      dict lappend far [get_full_name $net] [list $pin $x $y]
    }
  }
  set count 0
  dict for {net_name items} $far {
    set cluster {}
    set clusters {}
    foreach item [lsort -real -index 1 $items] {
      set trial [linsert $cluster end $item]
      set xs [lmap one $trial {lindex $one 1}]
      set ys [lmap one $trial {lindex $one 2}]
      if {[llength $cluster] > 0 && ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $::clock_split_span
          || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $::clock_split_span)} {
        lappend clusters [cluster_split $cluster]
        set cluster [list $item]
      } else {
        set cluster $trial
      }
    }
    lappend clusters [cluster_split $cluster]
    foreach split $clusters {
      lassign $split pins x y
      set name far_[incr count]
      set old    [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      set net    [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      $buffer setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $old
      [$buffer findITerm Y] connect $net
      foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $net
      }
      puts [format "Far sinks: %d pins of %s on %s at (%.1f, %.1f)" [llength $pins] $net_name ${name}_buffer $x $y]
    }
  }
  puts "Far sinks: $count buffers for register clock pins over $reach um from their driver"
  return $count
}
if {[split_far_sinks $clock_sink_reach]} {
  detailed_placement
  set clock_slew_all_pins 1
  repair_clock_slew
  set clock_slew_all_pins 0
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Lane insertion
# ----------------------------------------------------------------------------

# A lane's registers see its pin's arrival plus the lane's own insertion.
proc lane_arrivals {} {
  set arrivals {}
  foreach buffer $::lane_buffers {
    lappend arrivals [expr {[pin_arrival [$buffer getName]/Y] + $::lane_insertion}]
  }
  return $arrivals
}

# The lanes' feeds are leaves of the tree too, but their registers lie a
# lane's insertion further on, so they are left out.
balance_leaves clk_core $lane_nets

# Should a lane's registers come after the top's, the top's tree is delayed
# at its root buffer.
estimate_parasitics -placement
set lane_latest [tcl::mathfunc::max {*}[lane_arrivals]]
set top_mean    [register_mean clk_core]
puts [format "Lane registers at %.1f ps latest, top registers at %.1f ps mean" $lane_latest $top_mean]
if {$root_buffer ne "" && $lane_latest - $top_mean > $skew_tolerance} {
  set before $top_mean
  delay_pin [$root_buffer getName] A 1
  estimate_parasitics -placement
  set step [expr {max(1.0, [register_mean clk_core] - $before)}]
  set count [expr {int(round(($lane_latest - [register_mean clk_core]) / $step))}]
  if {$count > 0} {
    delay_pin [$root_buffer getName] A $count
    estimate_parasitics -placement
  }
  puts [format "Top registers delayed to %.1f ps mean" [register_mean clk_core]]
}

# A delay buffer ahead of a lane feed is slower than skew_step, since it
# drives the feed's large input, so each lane's step is measured as the
# buffers go in and no round passes the target.
estimate_parasitics -placement
set top_mean [register_mean clk_core]
set steps [lmap buffer $lane_buffers {expr {$skew_step}}]
for {set round 1} {$round <= $skew_rounds} {incr round} {
  set moved 0
  set before [lane_arrivals]
  set counts {}
  foreach buffer $lane_buffers arrival $before step $steps {
    puts [format "Round %d: %s registers at %.1f ps against %.1f ps" $round [$buffer getName] $arrival $top_mean]
    set count [expr {int(($top_mean - $arrival) / $step)}]
    if {$round == 1} {
      set count [expr {min($count, 1)}]
    }
    if {$arrival < $top_mean - $skew_tolerance && $count > 0} {
      delay_pin [$buffer getName] A $count
      incr moved
    } else {
      set count 0
    }
    lappend counts $count
  }
  estimate_parasitics -placement
  set steps [lmap step $steps count $counts old $before new [lane_arrivals] {
    expr {$count > 0 ? max(1.0, ($new - $old) / $count) : $step}
  }]
  if {$moved == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# clk_axi trunk
# ----------------------------------------------------------------------------

# clk_axi's trunk is a twin of the clk_core branch that feeds the east
# region, buffer for buffer beside it, so that both reach the crossing bank
# together at every corner. The twin copies that branch down to the buffer
# whose arrival leaves room for clk_axi's own tree, whose sinks then move
# from the port to the twin's end.
# clk_axi's own leaves are balanced first, so that its port registers sit
# at its mean. Unbalanced, the AXI input registers stood 54 ps after it.
balance_leaves clk_axi
estimate_parasitics -placement
set axi_own    [register_mean clk_axi]
set core_mean  [register_mean clk_core]
set axi_roots  {}
foreach iterm [[$block findNet clk_axi] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend axi_roots $iterm
  }
}
set axi_branch [branch_to clk_core {*}[sink_centre clk_axi]]
set twin_depth 0
foreach buffer $axi_branch {
  if {[pin_arrival [$buffer getName]/Y] + $axi_own > $core_mean} {
    break
  }
  incr twin_depth
}
puts [format "clk_axi tree %.1f ps deep, clk_core registers at %.1f ps, twin of %d of %d branch buffers" \
  $axi_own $core_mean $twin_depth [llength $axi_branch]]
# The root buffers of clk_axi's own tree move to the twin's end, so that
# their wires leave from there.
if {$twin_depth > 0} {
  set axi_trunk [build_twin [lrange $axi_branch 0 [expr {$twin_depth - 1}]] clk_axi $twin_offset]
  set twin_end  [[lindex $axi_branch [expr {$twin_depth - 1}]] getLocation]
  foreach iterm $axi_roots {
    $iterm disconnect
    $iterm connect $axi_trunk
    [$iterm getInst] setLocation [lindex $twin_end 0] [expr {[lindex $twin_end 1] + round(2 * $twin_offset * 1000)}]
  }
  puts "Moved [llength $axi_roots] clk_axi roots to [$axi_trunk getName]"
}
# What the twin leaves, less than one branch buffer, is made up ahead of
# clk_axi's own roots.
estimate_parasitics -placement
set gap [expr {[register_mean clk_core] - [register_mean clk_axi]}]
puts [format "clk_axi registers %.1f ps ahead of clk_core registers" $gap]
if {$gap > $skew_tolerance} {
  foreach iterm $axi_roots {
    delay_pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {int(round($gap / $skew_step))}]
  }
  estimate_parasitics -placement
  puts [format "clk_axi registers %.1f ps ahead after delay" [expr {[register_mean clk_core] - [register_mean clk_axi]}]]
}
detailed_placement

save_stage 4_1_tree
estimate_parasitics -placement
file delete $build_dir/reports/4_1_tree.figures
clock_pin_figures 4_1_tree
sta::worst_slack_cmd max
foreach buffer $lane_buffers {
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin [$buffer getName]/Y] vertices] 0] rise]
  puts [format "Lane feed %s: %.1f ps at SS, %.1f ps at FF" [$buffer getName] \
    [expr {[dict get $times clk_core ss] * 1e12}] [expr {[dict get $times clk_core ff] * 1e12}]]
}
report_checks -path_delay min -scenes ff -group_path_count 3 -digits 1 \
  -fields {slew capacitance fanout input_pin net} > $build_dir/reports/4_1_tree.hold_paths
