# ============================================================================
# trunk.tcl : clk_core's upper levels built by the flow along the strips
# ============================================================================
#
# The tree builder's own upper levels stood at the centres of sink groups,
# which at the top lie at mid-height in the channels between lanes, and
# their wires crossed the lanes, which only the strips let through. The path
# from the root to the east region ran through 15 buffers up and down three
# channels (run 15a, 750 ps to the latest leaf against a 657 ps mean), and
# its late leaves launched the core reset into the sequencer's lane gates.
#
# Here the clock port drives a root buffer, which feeds a balanced binary
# tree along each strip: nodes at a quarter of their span either side of
# their parent, down to taps spaced evenly along the strip, every wire of a
# level the same length. The north strip's tree hangs from a spine up the
# channel beside the clock port. Each sink of the port (registers and clock
# gates; the lanes are fed apart) moves to its nearest tap, and the tree
# builder then builds only below the taps and the gates.

# Buffers of the trunk, by level from the root
set trunk_root_buffer   BUFx24_ASAP7_75t_L
set trunk_node_buffer   BUFx24_ASAP7_75t_L
set trunk_tap_buffer    BUFx16f_ASAP7_75t_L
# Levels of the binary tree along a strip: 2^4 = 16 taps a strip
set trunk_levels        4
# A trunk wire longer than this (um) gets a repeater half-way
set trunk_repeat_length 130.0

proc trunk_inst {name master x y input_net} {
  set block  [ord::get_db_block]
  set inst   [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  lappend ::trunk_insts $inst
  return $output
}

# A wire from (x0, y) to a node at (x1, y), repeated half-way when long;
# returns the net that reaches the node.
proc trunk_wire {name x0 x1 y net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {abs($x1 - $x0) > $::trunk_repeat_length * $dbu} {
    set net [trunk_inst ${name}_rep $::trunk_node_buffer [expr {($x0 + $x1) / 2.0}] $y $net]
  }
  return $net
}

# A node of the tree along a strip at (x, y) covering span; returns its taps
# as a list of {net x y}.
proc trunk_node {prefix x y span level net} {
  if {$level == $::trunk_levels} {
    set tap [trunk_inst ${prefix} $::trunk_tap_buffer $x $y $net]
    return [list [list $tap $x $y]]
  }
  set out [trunk_inst ${prefix} $::trunk_node_buffer $x $y $net]
  set taps {}
  foreach side {0 1} {
    set child_x [expr {$side ? $x + $span / 4.0 : $x - $span / 4.0}]
    set wire [trunk_wire ${prefix}_${side} $x $child_x $y $out]
    lappend taps {*}[trunk_node ${prefix}_${side} $child_x $y [expr {$span / 2.0}] [expr {$level + 1}] $wire]
  }
  return $taps
}

# Builds the trunk from the clock port's net. Returns the names of the tap
# nets.
proc build_trunk {port_net_name} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set ::trunk_insts {}
  strip_geometry

  set port_net [$block findNet $port_net_name]
  set bpin     [lindex [[lindex [$port_net getBTerms] 0] getBPins] 0]
  set port_x   [expr {([[$bpin getBBox] xMin] + [[$bpin getBBox] xMax]) / 2.0}]

  # The trees' centre: the channel that holds the clock port
  set centre_x $port_x
  foreach span $::strip_lanes {
    if {$port_x < [lindex $span 0]} {
      break
    }
    set centre_x [expr {[lindex $span 1] + 4.0 * $dbu}]
  }
  set width [expr {2.0 * max($centre_x - [$core xMin], [$core xMax] - $centre_x)}]
  set south_y [expr {([$core yMin] + $::strip_y0) / 2.0}]
  set north_y [expr {($::strip_y1 + [$core yMax]) / 2.0}]

  # The port's sinks, taken off
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
      $iterm disconnect
    }
  }

  set root [trunk_inst trunk_root $::trunk_root_buffer $centre_x $south_y $port_net]
  set taps [trunk_node trunk_s $centre_x $south_y $width 0 $root]
  # The spine up the channel, repeated every trunk_repeat_length
  set net $root
  set steps [expr {int(ceil(($north_y - $south_y) / ($::trunk_repeat_length * $dbu)))}]
  for {set step 1} {$step < $steps} {incr step} {
    set net [trunk_inst trunk_spine_$step $::trunk_node_buffer $centre_x \
      [expr {$south_y + $step * ($north_y - $south_y) / $steps}] $net]
  }
  lappend taps {*}[trunk_node trunk_n $centre_x $north_y $width 0 $net]

  # Each sink to its nearest tap
  set counts [dict create]
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set best ""
    set best_distance inf
    foreach tap $taps {
      lassign $tap tap_net tap_x tap_y
      set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
      if {$distance < $best_distance} {
        set best $tap_net
        set best_distance $distance
      }
    }
    $iterm connect $best
    dict incr counts [$best getName]
  }
  puts [format "Trunk: %d buffers, %d taps, %d sinks, %d to %d a tap, centre x %.1f um" \
    [llength $::trunk_insts] [llength $taps] [llength $sinks] \
    [tcl::mathfunc::min {*}[dict values $counts]] [tcl::mathfunc::max {*}[dict values $counts]] \
    [expr {$centre_x / $dbu}]]
  # Taps left without a sink are removed.
  set tap_nets {}
  foreach tap $taps {
    set net [lindex $tap 0]
    if {[dict exists $counts [$net getName]]} {
      lappend tap_nets [$net getName]
    } else {
      set driver [[$net getITerms] getInst]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  return $tap_nets
}

# Nets behind the clock gates, which the tree builder builds only if named
proc gated_clock_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm GCLK] getNet]
      if {$net ne "NULL"} {
        lappend nets [$net getName]
      }
    }
  }
  return $nets
}

# The trees below the taps should start together. The earlier strip's tree
# is delayed at its root node (the north strip's tree comes after the
# spine), then each early tap at its buffer's input.
proc tap_arrivals {tap_nets} {
  set arrivals {}
  foreach name $tap_nets {
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        lappend arrivals [list $driver [pin_arrival [$driver getName]/Y]]
      }
    }
  }
  return $arrivals
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc balance_trunk {tap_nets} {
  estimate_parasitics -placement
  set arrivals [tap_arrivals $tap_nets]
  set south {}
  set north {}
  foreach one $arrivals {
    if {[string match trunk_s* [[lindex $one 0] getName]]} {
      lappend south [lindex $one 1]
    } else {
      lappend north [lindex $one 1]
    }
  }
  set gap [expr {[mean_of $north] - [mean_of $south]}]
  puts [format "Trunk: south taps at %.1f ps, north taps at %.1f ps (mean)" [mean_of $south] [mean_of $north]]
  set count [expr {int(round(abs($gap) / $::skew_step))}]
  if {$count > 0} {
    delay_pin [expr {$gap > 0 ? "trunk_s" : "trunk_n"}] A $count
    estimate_parasitics -placement
    set arrivals [tap_arrivals $tap_nets]
  }
  set values [lmap one $arrivals {lindex $one 1}]
  set latest [tcl::mathfunc::max {*}$values]
  puts [format "Trunk taps at %.1f to %.1f ps" [tcl::mathfunc::min {*}$values] $latest]
  foreach one $arrivals {
    lassign $one driver arrival
    set count [expr {int(round(($latest - $arrival) / $::skew_step))}]
    if {$count > 0} {
      delay_pin [$driver getName] A $count
    }
  }
  estimate_parasitics -placement
  set values [lmap one [tap_arrivals $tap_nets] {lindex $one 1}]
  puts [format "Trunk taps at %.1f to %.1f ps after balancing" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# ----------------------------------------------------------------------------
# Lane feeds
# ----------------------------------------------------------------------------

# Each lane's clock buffer hangs from a balanced binary tree along the south
# strip, so that every lane is reached through the same buffers and the same
# wire. Hung on the clock port's net, the feeds were repeated by
# repair_clock_nets into one chain along the strip, and the lanes beside the
# port made up the rest of their delay with delay buffers: those speed up
# about twice as much as a wire from SS to FF, so on run 22's tree stage
# lanes 3 and 4 stood at 387.7 ps at FF against 415 ps for lanes 0 and 7,
# with all eight at 655 ps at SS.

# The feed's buffers are SLVT, so that it comes in under the top's own
# tree: with LVT buffers it reached the lane buffers at 451 ps at SS and
# held the whole top back by 85 ps.
set lane_feed_buffer BUFx16f_ASAP7_75t_SL

# A wire of the feed from x0 to x1 at y, in equal pieces no longer than
# the clock wire length. Left to repair_clock_nets, the feed's wires got
# their repeaters at uneven places, and lanes 6 and 7 stood 27 ps ahead of
# the others. Returns the net that reaches x1.
proc lane_feed_wire {prefix x0 x1 y net} {
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set pieces [expr {int(ceil(abs($x1 - $x0) / ($::clock_wire_length * $dbu)))}]
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set net [trunk_inst ${prefix}_rep$piece $::lane_feed_buffer \
      [expr {$x0 + ($x1 - $x0) * $piece / double($pieces)}] $y $net]
  }
  return $net
}

# A node at (x, y) over span drives the lane buffers below it, sorted by x
proc lane_feed_node {prefix x y span net buffers} {
  if {[llength $buffers] == 1} {
    [[lindex $buffers 0] findITerm A] connect $net
    return
  }
  set out  [trunk_inst $prefix $::lane_feed_buffer $x $y $net]
  set half [expr {[llength $buffers] / 2}]
  set parts [list [lrange $buffers 0 [expr {$half - 1}]] [lrange $buffers $half end]]
  foreach side {0 1} part $parts {
    set child_x [expr {$side ? $x + $span / 4.0 : $x - $span / 4.0}]
    set wire [lane_feed_wire ${prefix}_$side $x $child_x $y $out]
    lane_feed_node ${prefix}_$side $child_x $y [expr {$span / 2.0}] $wire $part
  }
}

# The lane buffers' inputs leave the port's net for the tree's leaves. The
# lanes stand at one pitch with the clock port between the middle two, so
# the tree's nodes fall midway between lanes and every wire of a level has
# the same length. Returns the tree's root buffer.
proc build_lane_feed {port_net_name buffers} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set count [llength $buffers]
  if {$count & ($count - 1)} {
    error "build_lane_feed: $count lanes, not a power of two"
  }
  set ::trunk_insts {}
  set sorted {}
  foreach buffer $buffers {
    [$buffer findITerm A] disconnect
    set box [$buffer getBBox]
    lappend sorted [list $buffer [expr {([$box xMin] + [$box xMax]) / 2.0}] [$box yMin]]
  }
  set sorted [lsort -real -index 1 $sorted]
  set xs [lmap one $sorted {lindex $one 1}]
  set ys [lmap one $sorted {lindex $one 2}]
  set west [lindex $xs 0]
  set east [lindex $xs end]
  set centre [expr {($west + $east) / 2.0}]
  set span   [expr {($east - $west) * $count / double($count - 1)}]
  set y      [expr {[tcl::mathfunc::min {*}$ys] - 2 * $dbu}]
  set root   [trunk_inst lane_feed $::lane_feed_buffer $centre $y [$block findNet $port_net_name]]
  set half   [expr {$count / 2}]
  set parts  [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  foreach side {0 1} part $parts {
    set child_x [expr {$side ? $centre + $span / 4.0 : $centre - $span / 4.0}]
    set wire [lane_feed_wire lane_feed_$side $centre $child_x $y $root]
    lane_feed_node lane_feed_$side $child_x $y [expr {$span / 2.0}] $wire [lmap one $part {lindex $one 0}]
  }
  puts [format "Lane feed: %d buffers over %.1f um, centre x %.1f um" [llength $::trunk_insts] \
    [expr {$span / $dbu}] [expr {$centre / $dbu}]]
  return [$block findInst lane_feed]
}

# ----------------------------------------------------------------------------
# Late leaves
# ----------------------------------------------------------------------------

# Buffers above the given nets that drive nothing once their loads have
# moved are removed, up to the first net that still has a load.
proc remove_idle_buffers {net_names} {
  set block [ord::get_db_block]
  set removed 0
  foreach name [lsort -unique $net_names] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      set driver [[lindex [$net getITerms] 0] getInst]
      if {![[lindex [$net getITerms] 0] isOutputSignal] || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        break
      }
      set above [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $above
    }
  }
  return $removed
}

# Nets of the clock tree below root_net_name that a late leaf can hang on,
# as {net driver gate x y}: buffer-driven nets, less those above the lane
# feeds, which the lanes' balance depends on
proc tree_nets {root_net_name skip_nets} {
  set block [ord::get_db_block]
  set above [dict create]
  foreach name $skip_nets {
    set net [$block findNet $name]
    while {$net ne "NULL" && ![dict exists $above [$net getName]]} {
      dict set above [$net getName] 1
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  set nets {}
  set pending [list [$block findNet $root_net_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $name] || ([string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]] && ![dict exists $above [$net getName]]} {
      set gate [leaf_gate $net]
      lappend nets [list $net $driver [expr {$gate eq "" ? "" : [$gate getName]}] {*}[inst_centre $driver]]
    }
  }
  return $nets
}

# Leaves of the tree below root_net_name whose registers stand more than
# limit (ps) after the median leaf move to the nearest net of the same gated
# tree, within reach (um), that brings them to between early_limit before
# and half of limit after the median; leaf balancing then delays the early
# ones. Registers still that late move onto the nearest punctual leaf net
# within register_reach. Returns the counts of leaves and registers moved.
proc hang_late_sinks {root_net_name skip_nets limit reach early_limit register_reach} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set leaves {}
  foreach leaf [leaf_arrivals [$block findNet $root_net_name]] {
    lassign $leaf net driver arrival
    if {[$net getName] in $skip_nets} {
      continue
    }
    set gate [leaf_gate $net]
    lappend leaves [list $net $driver $arrival [expr {$gate eq "" ? "" : [$gate getName]}] {*}[inst_centre $driver]]
  }
  set arrivals [lsort -real [lmap leaf $leaves {lindex $leaf 2}]]
  set median   [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set nets     {}
  foreach entry [tree_nets $root_net_name $skip_nets] {
    lappend nets [linsert $entry 2 [pin_arrival "[[lindex $entry 1] getName]/Y"]]
  }

  # Leaves, every decision ahead of any edit. A leaf driven by a clock gate
  # moves with its gate, within the tree above the gate.
  set plans {}
  foreach leaf $leaves {
    lassign $leaf net driver arrival gate x y
    if {$arrival <= $median + $limit || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName] -> kind]} {
      continue
    }
    set input [$driver findITerm [expr {$kind eq "ICG" ? "CLK" : "A"}]]
    set gate  [leaf_gate [$input getNet]]
    set gate  [expr {$gate eq "" ? "" : [$gate getName]}]
    set own   [expr {$arrival - [pin_arrival "[$driver getName]/[[$input getMTerm] getName]"]}]
    set best ""
    set best_distance $reach
    foreach other $nets {
      lassign $other other_net other_driver other_arrival other_gate other_x other_y
      set estimate [expr {$other_arrival + $own}]
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$other_gate eq $gate && $other_net ne $net && $other_driver ne $driver && $distance < $best_distance
          && $estimate >= $median - $early_limit && $estimate <= $median + $limit / 2.0} {
        set best          $other_net
        set best_distance $distance
        set best_estimate $estimate
      }
    }
    if {$best eq ""} {
      puts [format "Late leaf %s: %.1f ps, no net within %.0f um" [$driver getName] $arrival $reach]
      continue
    }
    puts [format "Late leaf %s: %.1f ps against a median of %.1f ps, onto %s for about %.1f ps, %.1f um away" \
      [$driver getName] $arrival $median [$best getName] $best_estimate $best_distance]
    lappend plans [list $input $best]
  }
  set left {}
  foreach plan $plans {
    lassign $plan iterm net
    lappend left [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $net
  }
  set removed [remove_idle_buffers $left]
  set leaf_moves [llength $plans]

  # Registers
  estimate_parasitics -placement
  set punctual {}
  foreach leaf [leaf_arrivals [$block findNet $root_net_name]] {
    lassign $leaf net driver arrival
    if {[$net getName] ni $skip_nets && $arrival <= $median + $limit / 2.0} {
      set gate [leaf_gate $net]
      lappend punctual [list $net $arrival [expr {$gate eq "" ? "" : [$gate getName]}] {*}[inst_centre $driver]]
    }
  }
  set plans {}
  foreach pin [get_pins -quiet -of_objects [all_registers -clock $root_net_name -edge_triggered] -filter "is_clock"] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival <= $median + $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set gate  [leaf_gate [$iterm getNet]]
    set gate  [expr {$gate eq "" ? "" : [$gate getName]}]
    lassign [inst_centre [$iterm getInst]] x y
    set best ""
    set best_distance $register_reach
    foreach other $punctual {
      lassign $other other_net other_arrival other_gate other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$other_gate eq $gate && $other_net ne [$iterm getNet] && $distance < $best_distance} {
        set best          $other_net
        set best_distance $distance
        set best_arrival  $other_arrival
      }
    }
    if {$best eq ""} {
      puts [format "Late register %s: %.1f ps, no punctual leaf within %.0f um" [get_full_name $pin] $arrival $register_reach]
      continue
    }
    puts [format "Late register %s: %.1f ps, onto %s at %.1f ps, %.1f um away" \
      [get_full_name $pin] $arrival [$best getName] $best_arrival $best_distance]
    lappend plans [list $iterm $best]
  }
  set left {}
  foreach plan $plans {
    lassign $plan iterm net
    lappend left [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $net
  }
  incr removed [remove_idle_buffers $left]
  puts [format "Late sinks: %d leaves and %d registers moved, %d buffers removed, median leaf %.1f ps" \
    $leaf_moves [llength $plans] $removed $median]
  return [list $leaf_moves [llength $plans]]
}
