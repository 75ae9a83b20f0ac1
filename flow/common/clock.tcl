# ============================================================================
# clock.tcl : SRAM clock pins, clock tree figures
# ============================================================================

# The tree builder puts SRAMs on a macro tree of their own, which clocks
# them well ahead of their registers. Their clock pins are taken off before
# the tree is built and hung on the register tree afterwards.

proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $::macro_names [$master getName]] < 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "CLOCK" || [regexp {^[rw]?clk$} [$mterm getName]]} {
        if {[$iterm getNet] ne "NULL"} {
          lappend pins [list $iterm [[$iterm getNet] getName]]
        }
      }
    }
  }
  return $pins
}

proc detach_macro_clocks {} {
  set pins [macro_clock_pins]
  foreach pin $pins {
    [lindex $pin 0] disconnect
  }
  puts "Detached [llength $pins] SRAM clock pins"
  return $pins
}

# Clock nets that a net reaches through buffers and inverters, with the
# register clock pins that each drives
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name   [$master getName]
      set through [regexp {^(BUF|INV|CKINV|HB)} $name]
      if {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set through 1
      }
      if {$through} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc net_driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

# Each SRAM gets a clock buffer of its own beside its pins, a sibling of the
# leaf buffer of its own gated tree that stands nearest to it. Hung on the
# leaf net itself, the SRAM's pin load raised that net's slew to 134 ps.
proc attach_macro_clocks {pins} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::sram_clock_buffer]
  set by_inst {}
  foreach pin $pins {
    dict lappend by_inst [[[lindex $pin 0] getInst] getName] $pin
  }
  dict for {inst_name inst_pins} $by_inst {
    lassign [lindex $inst_pins 0] iterm net_name
    set root [$block findNet $net_name]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set parent $root
    set best_distance inf
    foreach leaf [tree_leaves $root] {
      foreach driver [$leaf getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set box [[$driver getInst] getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        set input [[$driver getInst] findITerm A]
        if {$input ne "NULL" && $distance < $best_distance} {
          set parent [$input getNet]
          set best_distance $distance
        }
      }
    }

    set buffer [odb::dbInst_create $block $master clkbuf_sram_[incr ::sram_clock_count]]
    set net    [odb::dbNet_create $block clknet_sram_$::sram_clock_count]
    $net setSigType CLOCK
    $buffer setLocation [expr {$x + 2 * $dbu}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach pin $inst_pins {
      [lindex $pin 0] connect $net
    }
    puts [format "SRAM clock %s on %s from %s, leaf driver %.1f um away" $inst_name [$net getName] \
      [$parent getName] [expr {$best_distance / double($dbu)}]]
  }
}

# ----------------------------------------------------------------------------
# Clock figures
# ----------------------------------------------------------------------------

# Arrival spread and worst transition at register clock pins. Properties
# give the worst over the corners loaded, so the slow corner's.
proc clock_figures {stage} {
  set lines {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    set slews {}
    foreach pin [get_pins -quiet -of_objects [all_registers -clock $name -edge_triggered] -filter "is_clock"] {
      lappend arrivals [get_property $pin arrival_max_rise]
      lappend slews [get_property $pin slew_max_rise]
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    lappend lines [format "%-22s %.1f" clock_min_${name}_ps [tcl::mathfunc::min {*}$arrivals]]
    lappend lines [format "%-22s %.1f" clock_max_${name}_ps [tcl::mathfunc::max {*}$arrivals]]
    lappend lines [format "%-22s %.1f" clock_mean_${name}_ps [expr "([join $arrivals +]) / [llength $arrivals]"]]
    lappend lines [format "%-22s %.1f" clock_slew_${name}_ps [tcl::mathfunc::max {*}$slews]]
  }
  set file [open $::build_dir/reports/$stage.figures a]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
}

# ----------------------------------------------------------------------------
# Leaf balancing
# ----------------------------------------------------------------------------

# The tree builder balances each gated tree on its own and the gate pins as
# macros, which left 84 ps between the gated trees of the lane. Each leaf net
# whose sinks' mean arrival lies more than skew_tolerance under the target is
# delayed by one buffer ahead of its driver, and the timing is read again,
# until every leaf is within the tolerance or the rounds run out. The target
# is fixed in the first round, since a step overshoots the tolerance.
proc leaf_arrivals {root_net} {
  set leaves {}
  foreach leaf [tree_leaves $root_net] {
    set sum   0.0
    set count 0
    set driver ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival]} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
    if {$count > 0 && $driver ne ""} {
      lappend leaves [list $leaf $driver [expr {$sum / $count}]]
    }
  }
  return $leaves
}

# The clock gate nearest above a leaf net, or "" where the leaf is ungated
proc leaf_gate {net} {
  set current $net
  for {set level 0} {$level < 64} {incr level} {
    set driver ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return ""
    }
    set current $input
  }
  return ""
}

# Early leaves are delayed by a buffer ahead of their driver, one a round.
# Where every leaf below a clock gate is early, the buffer goes ahead of the
# gate's clock pin instead: the gate is then clocked later too, which its
# enable needs, since the tree puts gates far above their registers (the
# sequencer's lane gates missed setup by 100 ps at the top's tree stage).
proc balance_leaves {root_net_name {skip_nets {}}} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $::skew_rounds} {incr round} {
    estimate_parasitics -placement
    set leaves {}
    foreach leaf [leaf_arrivals [$block findNet $root_net_name]] {
      if {[lsearch -exact $skip_nets [[lindex $leaf 0] getName]] < 0} {
        lappend leaves $leaf
      }
    }
    set means  [lsort -real [lmap leaf $leaves {lindex $leaf 2}]]
    if {$round == 1} {
      set target [lindex $means [expr {int(0.95 * ([llength $means] - 1))}]]
    }
    # Gates whose leaves are all early
    set gate_late [dict create]
    set gate_of   [dict create]
    foreach leaf $leaves {
      lassign $leaf net driver mean
      set gate [leaf_gate $net]
      dict set gate_of [$net getName] $gate
      if {$gate eq ""} {
        continue
      }
      set early [expr {$mean < $target - $::skew_tolerance}]
      if {![dict exists $gate_late $gate]} {
        dict set gate_late $gate 0
      }
      if {!$early} {
        dict set gate_late $gate 1
      }
    }
    set moved 0
    set gates_moved 0
    set gates_done [dict create]
    foreach leaf $leaves {
      lassign $leaf net driver mean
      if {$mean >= $target - $::skew_tolerance} {
        continue
      }
      set gate [dict get $gate_of [$net getName]]
      if {$gate ne "" && ![dict get $gate_late $gate]} {
        if {![dict exists $gates_done $gate]} {
          dict set gates_done $gate 1
          set box  [$gate getBBox]
          set name skew_[incr ::skew_buffer_count]
          insert_buffer -buffer_cell $::skew_buffer \
            -load_pins   [sta::find_pin "[$gate getName]/CLK"] \
            -location    [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
            -buffer_name ${name}_buffer \
            -net_name    ${name}_net
          [[$gate findITerm CLK] getNet] setSigType CLOCK
          incr gates_moved
        }
        continue
      }
      set input ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set input $iterm
        }
      }
      if {$input eq ""} {
        continue
      }
      set box  [$driver getBBox]
      set name skew_[incr ::skew_buffer_count]
      insert_buffer -buffer_cell $::skew_buffer \
        -load_pins   [sta::find_pin "[$driver getName]/[[$input getMTerm] getName]"] \
        -location    [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
        -buffer_name ${name}_buffer \
        -net_name    ${name}_net
      [$input getNet] setSigType CLOCK
      incr moved
    }
    puts [format "Balance round %d: %d leaves, target %.1f ps, earliest %.1f ps, %d delayed, %d gates delayed" \
      $round [llength $leaves] $target [lindex $means 0] $moved $gates_moved]
    if {$moved + $gates_moved == 0} {
      break
    }
  }
  detailed_placement
}

# ----------------------------------------------------------------------------
# Far sinks
# ----------------------------------------------------------------------------

# The tree builder can hang a few sinks on a leaf far from them: at the top,
# registers in one channel between lanes hung on the leaf of the next
# channel, 115 um away, and arrived up to 350 ps after the registers' mean
# once the long wire was repeatered and routed (runs/run12). Right after the
# tree is built, each sink further than far_limit (um, Manhattan) from its
# leaf buffer, directly or through the repeaters of the tree builder's own
# net repair, moves to the nearest leaf buffer of the same set, where that
# is at least 20 um nearer; repeaters left driving nothing are removed. The
# core reset synchronizer's first flop hung 154 um from its leaf behind such
# a repeater (run 13f). leaf_pattern names one clock's ungated leaf
# buffers, so that a sink changes neither clock nor gating.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Sinks below a leaf, through the repeaters that the tree builder's own net
# repair put on the leaf net: list of {iterm repeaters}
proc leaf_sinks {net leaf_pattern} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$sink getMaster] getName]]} {
      if {[string match $leaf_pattern [$sink getName]] || ![regexp {^BUF} [[$sink getMaster] getName]]} {
        continue
      }
      set out [[$sink findITerm Y] getNet]
      if {$out ne "NULL"} {
        foreach entry [leaf_sinks $out $leaf_pattern] {
          lassign $entry below repeaters
          lappend found [list $below [linsert $repeaters 0 $sink]]
        }
      }
      continue
    }
    lappend found [list $iterm {}]
  }
  return $found
}

proc reassign_far_sinks {leaf_pattern far_limit} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match $leaf_pattern [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL"} {
        lappend leaves [list $net {*}[inst_centre $inst]]
      }
    }
  }
  set moves {}
  set repeaters {}
  foreach leaf $leaves {
    lassign $leaf net lx ly
    foreach entry [leaf_sinks $net $leaf_pattern] {
      lassign $entry iterm above
      set sink [$iterm getInst]
      lassign [inst_centre $sink] sx sy
      set distance [expr {abs($sx - $lx) + abs($sy - $ly)}]
      if {$distance <= $far_limit} {
        continue
      }
      set best ""
      set best_distance 1e9
      foreach other $leaves {
        lassign $other other_net ox oy
        set other_distance [expr {abs($sx - $ox) + abs($sy - $oy)}]
        if {$other_distance < $best_distance} {
          set best $other_net
          set best_distance $other_distance
        }
      }
      if {$best ne "" && $best ne $net && $best_distance < $distance - 20.0} {
        lappend moves [list $iterm $best $distance $best_distance]
        lappend repeaters {*}$above
      }
    }
  }
  foreach move $moves {
    lassign $move iterm net distance best_distance
    puts [format "Far sink %s/%s: %.1f um from its leaf on %s, now %.1f um from %s" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $distance \
      [[$iterm getNet] getName] $best_distance [$net getName]]
    $iterm disconnect
    $iterm connect $net
  }
  # Repeaters left driving nothing are removed, until none is left.
  set names [lsort -unique [lmap inst $repeaters {$inst getName}]]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || [llength [$out getITerms]] == 1} {
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} {
          odb::dbNet_destroy $out
        }
        incr removed
        set again 1
      }
    }
  }
  puts "Far sinks: [llength $moves] moved among [llength $leaves] leaves matching $leaf_pattern, $removed repeaters removed"
  return [llength $moves]
}

# A register that a slew split leaves more than limit (ps) after the mean
# has its split buffer fed from whichever net of the same tree, within
# reach (um), brings it nearest the mean with both of the buffer's pins
# under the slew target. The buffer goes half-way between the new driver
# and its registers. Each choice is a trial timed on the estimate.
proc advance_split_registers {clock_name limit reach} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  set mean [register_mean $clock_name]
  set moves 0
  foreach inst [$block getInsts] {
    if {![string match slew_*_buffer [$inst getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    set sinks {}
    set x 0.0
    set y 0.0
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lassign [inst_centre [$iterm getInst]] sx sy
        set x [expr {$x + $sx}]
        set y [expr {$y + $sy}]
      }
    }
    if {![llength $sinks]} {
      continue
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    set late [expr {[tcl::mathop::+ {*}[lmap pin $sinks {pin_arrival $pin}]] / [llength $sinks] - $mean}]
    if {$late <= $limit} {
      continue
    }
    set input [$inst findITerm A]
    set home  [$input getNet]
    set place [$inst getLocation]
    set gate  [leaf_gate $home]
    set best  [list $home $place $late]
    # The six nearest drivers whose own output arrives 20 to 120 ps ahead
    # of the mean are tried
    set candidates {}
    foreach other [$block getInsts] {
      if {![string match clkbuf_* [$other getName]] || ![regexp {^BUF} [[$other getMaster] getName]]} {
        continue
      }
      set net [[$other findITerm Y] getNet]
      lassign [inst_centre $other] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$net eq "NULL" || $net eq $home || $distance > $reach || [leaf_gate $net] ne $gate} {
        continue
      }
      set arrival [pin_arrival [$other getName]/Y]
      if {$arrival < $mean - 120.0 || $arrival > $mean - 20.0} {
        continue
      }
      lappend candidates [list $other $net $distance]
    }
    foreach candidate [lrange [lsort -real -index 2 $candidates] 0 5] {
      lassign $candidate other net distance
      lassign [inst_centre $other] dx dy
      $input disconnect
      $input connect $net
      $inst setLocation [expr {round(($dx + $x) * 500)}] [expr {round(($dy + $y) * 500)}]
      estimate_parasitics -placement
      sta::find_timing_cmd 1
      set trial [expr {[tcl::mathop::+ {*}[lmap pin $sinks {pin_arrival $pin}]] / [llength $sinks] - $mean}]
      set slew [tcl::mathfunc::max [get_property [sta::find_pin [$inst getName]/A] slew_max] \
                  {*}[lmap pin $sinks {get_property [sta::find_pin $pin] slew_max}]]
      if {$slew <= $::clock_slew_target && abs($trial) < abs([lindex $best 2])} {
        set best [list $net [$inst getLocation] $trial]
      }
    }
    lassign $best net location trial
    $input disconnect
    $input connect $net
    $inst setLocation {*}$location
    if {$net ne $home} {
      incr moves
    }

    # Still late: fed from the latest early net of the same tree beside the
    # registers, behind as many skew buffers as make up the difference
    if {$trial > $limit} {
      set near {}
      foreach other [$block getInsts] {
        if {![regexp {^BUF} [[$other getMaster] getName]] || [string match slew_* [$other getName]]} {
          continue
        }
        set net [[$other findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
          continue
        }
        lassign [inst_centre $other] dx dy
        set arrival [pin_arrival [$other getName]/Y]
        if {abs($dx - $x) + abs($dy - $y) <= 25.0 && $arrival < $mean - 40.0 && [leaf_gate $net] eq $gate} {
          lappend near [list $net $arrival]
        }
      }
      if {[llength $near]} {
        lassign [lindex [lsort -real -decreasing -index 1 $near] 0] net arrival
        $input disconnect
        $input connect $net
        $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
        estimate_parasitics -placement
        sta::find_timing_cmd 1
        set early [expr {[tcl::mathop::+ {*}[lmap pin $sinks {pin_arrival $pin}]] / [llength $sinks] - $mean}]
        set steps [expr {max(0, int(round(-$early / $::skew_step)))}]
        delay_pin [$inst getName] A $steps
        estimate_parasitics -placement
        sta::find_timing_cmd 1
        set trial [expr {[tcl::mathop::+ {*}[lmap pin $sinks {pin_arrival $pin}]] / [llength $sinks] - $mean}]
        incr moves
        puts [format "Split %s: on %s (%.1f ps early) behind %d skew buffers" [$inst getName] [$net getName] [expr {-$early}] $steps]
      }
    }
    puts [format "Split %s: %.1f ps after the mean on %s, %.1f ps on %s" \
      [$inst getName] $late [$home getName] $trial [$net getName]]
  }
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  return $moves
}

# ----------------------------------------------------------------------------
# Hardened blocks
# ----------------------------------------------------------------------------

proc block_clock_pins {master_name pin_name} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set iterm [$inst findITerm $pin_name]
      lappend pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  puts "Detached [llength $pins] block clock pins"
  return $pins
}

# Each block's clock pin gets a buffer of its own beside the pin, fed from
# the clock port's net, so that the block's own insertion can be matched
# later by delaying the top's tree or the block's feed.
proc attach_block_clocks {pins} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::block_clock_buffer]
  set buffers {}
  foreach pin $pins {
    lassign $pin iterm net_name
    set box  [$iterm getBBox]
    set name block_clock_[incr ::block_clock_count]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net    [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - 2 * $dbu}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$block findNet $net_name]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lappend buffers $buffer
  }
  return $buffers
}

proc pin_arrival {name} {
  return [get_property [sta::find_pin $name] arrival_max_rise]
}

# Mean arrival at the register clock pins of one clock, blocks left out
proc register_mean {clock_name} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -quiet -of_objects [all_registers -clock $clock_name -edge_triggered] -filter "is_clock"] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# A chain of count delay buffers ahead of one input pin
proc delay_pin {inst_name pin_name count} {
  set block [ord::get_db_block]
  for {set step 0} {$step < $count} {incr step} {
    set box  [[$block findInst $inst_name] getBBox]
    set name skew_[incr ::skew_buffer_count]
    insert_buffer -buffer_cell $::skew_buffer \
      -load_pins   [sta::find_pin $inst_name/$pin_name] \
      -location    [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
      -buffer_name ${name}_buffer \
      -net_name    ${name}_net
    [[[$block findInst $inst_name] findITerm $pin_name] getNet] setSigType CLOCK
  }
}

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# The tree builder sizes leaves for the design's 150 ps limit, not for the
# clock's 60 ps, which the repair commands leave alone on clock nets. A
# driver whose own output is slow is stepped up one size. Where the driver
# is fast and the wire is what is slow, the late sinks get a buffer of
# their own at their centre.
# One split: its sinks and the centre where its buffer goes
proc cluster_split {cluster} {
  set x 0.0
  set y 0.0
  foreach one $cluster {
    set x [expr {$x + [lindex $one 1]}]
    set y [expr {$y + [lindex $one 2]}]
  }
  set count [llength $cluster]
  return [list [lmap one $cluster {lindex $one 0}] [expr {$x / $count}] [expr {$y / $count}]]
}

# Every input pin on a clock net, from the clock ports through buffers,
# inverters and clock gates: register and SRAM clock pins and the tree's own
# buffer and gate inputs; with drivers 1, the output pins that drive those
# nets as well
proc clock_network_pins {{drivers 0}} {
  set block [ord::get_db_block]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  set seen [dict create]
  set pins {}
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$drivers && [$iterm isOutputSignal]} {
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

# Settings, where a block's closing.tcl leaves them unset:
#   clock_slew_all_pins   1 judges every clock network pin, 0 the register
#                         clock pins only
#   clock_slew_parasitics the estimate read, -placement or -global_routing;
#                         on -global_routing the edits are routed
#                         incrementally
#   clock_slew_drivers    1 judges, with every clock network pin, the output
#                         pins that drive clock nets too, 0 loads alone. The
#                         SDC's clock-path limit holds at every pin of the
#                         path, and a slew read at a macro's clock pin is
#                         scaled to the thresholds of the macro's library
#                         (the lane's register files read 20% to 80%, about
#                         three quarters of their buffer's 10% to 90%), so
#                         loads alone can pass while the buffer's output is
#                         over. A driver over the target is stepped up; one
#                         that has no larger size is reported and left.
proc repair_clock_slew {} {
  if {![info exists ::clock_split_span]} {
    set ::clock_split_span 30.0
  }
  # A split buffer whose sinks lie further than this (um) from the driver
  # goes half-way to them, so that the wire ahead of it is cut as well
  if {![info exists ::clock_split_reach]} {
    set ::clock_split_reach inf
  }
  if {![info exists ::clock_slew_all_pins]} {
    set ::clock_slew_all_pins 0
  }
  if {![info exists ::clock_slew_parasitics]} {
    set ::clock_slew_parasitics -placement
  }
  if {![info exists ::clock_slew_drivers]} {
    set ::clock_slew_drivers 0
  }
  set routed [expr {$::clock_slew_parasitics eq "-global_routing"}]
  set sizes {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  if {![info exists ::clock_slew_rounds]} {
    set ::clock_slew_rounds 4
  }
  for {set round 1} {$round <= $::clock_slew_rounds} {incr round} {
    estimate_parasitics $::clock_slew_parasitics
    # Slews read after edits made in odb stayed those of the round before
    # until the timing was found again in full
    sta::find_timing_cmd 1
    set late {}
    if {$::clock_slew_all_pins} {
      set judged [clock_network_pins $::clock_slew_drivers]
    } else {
      set judged {}
      foreach clock [all_clocks] {
        lappend judged {*}[get_pins -quiet -of_objects [all_registers -clock [get_name $clock] -edge_triggered] -filter "is_clock"]
      }
    }
    foreach pin $judged {
      # Register-only repair reads the rising edge, as it always has at the
      # top; the whole network is read on both edges.
      set slew 0.0
      foreach edge [expr {$::clock_slew_all_pins ? {rise fall} : {rise}}] {
        set value [get_property $pin slew_max_$edge]
        if {[string is double -strict $value]} {
          set slew [expr {max($slew, $value)}]
        }
      }
      if {$slew > $::clock_slew_target} {
        dict lappend late [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    # Every decision of a round is taken before any edit, since a timing
    # query between a resize and a split left the parasitics estimator
    # inconsistent at the top (EST-0104).
    set resizes {}
    set splits  {}
    dict for {net_name pins} $late {
      set driver [lindex [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"] 0]
      set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
      if {$driver eq ""} {
        puts [format "Clock slew: %s, %d pins over, worst %.1f ps, no driving cell" $net_name [llength $pins] $worst]
        continue
      }
      puts [format "Clock slew: %s, %d pins over, worst %.1f ps, driver %s (%s) at %.1f ps" $net_name [llength $pins] \
        $worst [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name] [get_property $driver slew_max]]
      if {$driver eq ""} {
        continue
      }
      set inst  [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set index [lsearch -exact $sizes [[$inst getMaster] getName]]
      # A driver's own output pin over the target is mended by a larger
      # driver alone: only loads are split off.
      set driver_name [get_full_name $driver]
      set driver_over [expr {[lsearch -exact [lmap pin $pins {get_full_name $pin}] $driver_name] >= 0}]
      set loads {}
      foreach pin $pins {
        if {[get_full_name $pin] ne $driver_name} {
          lappend loads $pin
        }
      }
      set pins $loads
      if {$driver_over && $index >= 0 && $index < [llength $sizes] - 1} {
        lappend resizes [list [$inst getName] [lindex $sizes [expr {$index + 1}]]]
        continue
      }
      if {$driver_over} {
        puts [format "Clock slew: %s over %.1f ps at its own output, no larger size: left" $driver_name $::clock_slew_target]
      }
      if {![llength $pins]} {
        continue
      }
      # A split buffer that is still slow is stepped up, not split again.
      set slow_driver [expr {[get_property $driver slew_max_rise] > $::clock_slew_target / 2}]
      set split_driver [string match slew_* [$inst getName]]
      # Sinks beyond reach are split off again, since the wire is what is slow
      lassign [inst_centre $inst] dx dy
      set far_sinks 0
      foreach pin $pins {
        lassign [inst_centre [sta::sta_to_db_inst [get_cells -of_objects $pin]]] sx sy
        if {abs($sx - $dx) + abs($sy - $dy) > $::clock_split_reach} {
          set far_sinks 1
        }
      }
      if {($slow_driver || $split_driver) && !$far_sinks && $index >= 0 && $index < [llength $sizes] - 1} {
        lappend resizes [list [$inst getName] [lindex $sizes [expr {$index + 1}]]]
        continue
      }
      # The late sinks are grouped from west to east into clusters no wider
      # or taller than clock_split_span, each with a buffer at its centre:
      # at the top one leaf's port registers spread over 140 um.
      set placed {}
      foreach pin $pins {
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        lappend placed [list $pin [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
      }
      set cluster {}
      foreach item [lsort -real -index 1 $placed] {
        set trial [linsert $cluster end $item]
        set xs [lmap one $trial {lindex $one 1}]
        set ys [lmap one $trial {lindex $one 2}]
        if {[llength $cluster] > 0 && ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $::clock_split_span
            || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $::clock_split_span)} {
          lappend splits [cluster_split $cluster]
          set cluster [list $item]
        } else {
          set cluster $trial
        }
      }
      lappend splits [cluster_split $cluster]
      set count [llength $splits]
      for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
        lassign [lindex $splits $index] split_pins sx sy
        if {[lindex $split_pins 0] ni $pins} {
          break
        }
        if {abs($sx - $dx) + abs($sy - $dy) > $::clock_split_reach} {
          lset splits $index [list $split_pins [expr {($sx + $dx) / 2}] [expr {($sy + $dy) / 2}]]
        }
      }
    }
    # The split buffers are made in the database, as the lane feeds are:
    # at the top, buffers from insert_buffer with several loads were left
    # without delay or transition by the timer.
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::clock_split_buffer]
    if {$routed && [llength $resizes] + [llength $splits] > 0} {
      global_route -start_incremental
    }
    foreach split $splits {
      lassign $split pins x y
      # Names go on from those of an earlier stage.
      set name slew_[incr ::slew_buffer_count]
      while {[$block findInst ${name}_buffer] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
        set name slew_[incr ::slew_buffer_count]
      }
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
    }
    foreach resize $resizes {
      lassign $resize inst_name master
      replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$master] 0]
    }
    puts "Clock slew round $round ($::clock_slew_parasitics): [dict size $late] nets over $::clock_slew_target ps, [llength $resizes] resized, [llength $splits] split"
    if {[llength $resizes] + [llength $splits] == 0} {
      break
    }
    if {$routed} {
      detailed_placement
      global_route -end_incremental
    }
  }
}

# ----------------------------------------------------------------------------
# Twin trunk
# ----------------------------------------------------------------------------

# The buffers from a clock's root down to the leaf net nearest a point, root
# first, clock gates left out
proc branch_to {root_net_name x y} {
  set block [ord::get_db_block]
  set best ""
  set best_distance inf
  foreach leaf [tree_leaves [$block findNet $root_net_name]] {
    set point [net_driver_point $leaf]
    if {$point eq ""} {
      continue
    }
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set branch {}
  set net $best
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {![regexp {^BUF} $master]} {
      break
    }
    set branch [linsert $branch 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return $branch
}

# A copy of a branch, buffer for buffer, at an offset, driven from another
# clock's port net. Returns the net at its end.
proc build_twin {branch source_net_name offset} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set net   [$block findNet $source_net_name]
  set index 0
  foreach buffer $branch {
    set location [$buffer getLocation]
    set twin [odb::dbInst_create $block [$buffer getMaster] twin_[incr index]_${source_net_name}]
    $twin setLocation [expr {[lindex $location 0]}] [expr {[lindex $location 1] + round($offset * $dbu)}]
    $twin setPlacementStatus PLACED
    set output [odb::dbNet_create $block twin_${index}_${source_net_name}_net]
    $output setSigType CLOCK
    [$twin findITerm A] connect $net
    [$twin findITerm Y] connect $output
    set net $output
  }
  puts "Twin of [llength $branch] buffers for $source_net_name ends on [$net getName]"
  return $net
}

# Moves every sink of a net to another net
proc move_sinks {from_net_name to_net} {
  set moved 0
  foreach iterm [[[ord::get_db_block] findNet $from_net_name] getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $to_net
      incr moved
    }
  }
  return $moved
}

# Centre of a net's sinks
proc sink_centre {net_name} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}
