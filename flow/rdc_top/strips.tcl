# ============================================================================
# strips.tcl : buffers on nets that cross the lane row moved into the strips
# ============================================================================
#
# The lanes hold M1 to M6 and M7 runs north to south, so a top net crosses
# the lane row only in the north and south strips. Two pins at mid-height in
# different columns (the channels between lanes, the west channel, and the
# east region beyond the last lane) are joined through a strip, and the
# placement estimate, which draws a straight line between them, is short by
# twice their height above the strip: on the global route of run 13g a clock
# root net measured 276 um against 115 um, and a repeater net 591 um against
# 81 um (runs/run15_top_strips.rst). A buffer on such a net is moved into the
# strip at its own x, so that each net it drives or reads runs from a strip
# into one column, which the estimate then measures as the router runs it.
#
# The caller legalizes afterwards (detailed_placement) and repairs the nets
# that the move made longer.

# Lane outlines: ::strip_lanes is a sorted list of {x0 x1} in DBU, and
# ::strip_y0 and ::strip_y1 bound the lane row.
proc strip_geometry {} {
  set block [ord::get_db_block]
  set spans {}
  set y0 {}
  set y1 {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rdc_lane"} {
      continue
    }
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
    lappend y0 [$box yMin]
    lappend y1 [$box yMax]
  }
  if {![llength $spans]} {
    error "strip_geometry: no lane in the block"
  }
  set ::strip_lanes [lsort -integer -index 0 $spans]
  set ::strip_y0 [tcl::mathfunc::min {*}$y0]
  set ::strip_y1 [tcl::mathfunc::max {*}$y1]
}

# Column of a point: -1 in a strip (or on a lane, where no cell stands),
# else the number of lanes west of it (0 is the west channel, 8 the east
# region).
proc strip_column {x y} {
  if {$y <= $::strip_y0 || $y >= $::strip_y1} {
    return -1
  }
  set column 0
  foreach span $::strip_lanes {
    if {$x >= [lindex $span 1]} {
      incr column
    } elseif {$x > [lindex $span 0]} {
      return -1
    }
  }
  return $column
}

proc strip_point_column {xy} {
  return [strip_column [lindex $xy 0] [lindex $xy 1]]
}

# A pin's point. A lane's pin lies just inside the lane's edge, so it is put
# on the nearest edge: a west or east pin then counts in the column beside it,
# a north or south pin in the strip.
proc strip_iterm_xy {iterm} {
  set inst [$iterm getInst]
  set box  [$inst getBBox]
  set xy   [$iterm getAvgXY]
  if {![lindex $xy 0]} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [lrange $xy 1 2] x y
  if {[$inst isBlock]} {
    set edges [list \
      [list [expr {$x - [$box xMin]}] [$box xMin] $y] \
      [list [expr {[$box xMax] - $x}] [$box xMax] $y] \
      [list [expr {$y - [$box yMin]}] $x [$box yMin]] \
      [list [expr {[$box yMax] - $y}] $x [$box yMax]]]
    return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
  }
  return [list $x $y]
}

# A buffer, inverter or delay cell that the flow may move
proc strip_movable {inst} {
  if {[$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
    return 0
  }
  if {[$inst isBlock]} {
    return 0
  }
  # A port's buffer stays beside its pin: moved, it left repeaters between
  # itself and the pin (run 16).
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
      return 0
    }
  }
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

# One pass over the signal and clock nets. A net with pins in two columns
# has its driver moved into the strip if the driver is a movable buffer,
# else each movable load outside the driver's column; a signal net whose
# loads there cannot move gets a new buffer in the strip. Returns the count
# of buffers moved or added.
proc strip_pass {} {
  set block [ord::get_db_block]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set south [expr {$::strip_y0 - 2 * $row_height}]
  set north [expr {$::strip_y1 + $row_height}]
  set middle [expr {($::strip_y0 + $::strip_y1) / 2}]
  set dbu    [$block getDbUnitsPerMicron]
  set moved {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver ""
    set driver_column -1
    set columns {}
    set pins {}
    foreach iterm [$net getITerms] {
      set xy [strip_iterm_xy $iterm]
      set column [strip_point_column $xy]
      lappend pins [list $iterm $column [lindex $xy 1]]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set driver_column $column
      }
      if {$column >= 0} {
        dict set columns $column 1
      }
    }
    if {[dict size $columns] < 2} {
      continue
    }
    set targets {}
    set others  {}
    if {$driver ne "" && $driver_column >= 0 && [strip_movable $driver]} {
      lappend targets $driver
    } else {
      foreach pin $pins {
        lassign $pin iterm column
        set inst [$iterm getInst]
        if {$column >= 0 && $column != $driver_column && ![$iterm isOutputSignal]} {
          if {[strip_movable $inst]} {
            lappend targets $inst
          } else {
            lappend others $pin
          }
        }
      }
    }
    # A signal net whose fixed driver stands in one column and whose loads
    # in others cannot move gets a buffer in the strip below or above the
    # driver, which drives those loads.
    if {![llength $targets] && [llength $others] && $driver_column >= 0 && [$net getSigType] eq "SIGNAL"} {
      set ys [lmap pin $others {lindex $pin 2}]
      set mean [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
      set box [$driver getBBox]
      set name strip_[incr ::strip_buffer_count]
      insert_buffer -buffer_cell $::strip_buffer \
        -load_pins   [lmap pin $others {sta::find_pin "[[[lindex $pin 0] getInst] getName]/[[[lindex $pin 0] getMTerm] getName]"}] \
        -location    [list [expr {[$box xMin] / double($dbu)}] [expr {($mean < $middle ? $south : $north) / double($dbu)}]] \
        -buffer_name ${name}_buffer \
        -net_name    ${name}_net
      dict set moved ${name}_buffer 1
      continue
    }
    foreach inst $targets {
      if {[dict exists $moved [$inst getName]]} {
        continue
      }
      # The strip nearer the mean height of the cell's pins' nets
      set ys {}
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
          continue
        }
        foreach far [$other getITerms] {
          if {[$far getInst] ne $inst} {
            lappend ys [lindex [strip_iterm_xy $far] 1]
          }
        }
      }
      set mean $middle
      if {[llength $ys]} {
        set mean [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
      }
      set box [$inst getBBox]
      set y [expr {$mean < $middle ? $south : $north}]
      $inst setLocation [$box xMin] $y
      dict set moved [$inst getName] 1
    }
  }
  return [dict size $moved]
}

# The buffer that a fixed driver's net gets in the strip
if {![info exists strip_buffer]} {
  set strip_buffer BUFx6f_ASAP7_75t_L
}
set strip_buffer_count 0

# Passes until no buffer moves (at most four); returns the total
proc snap_to_strips {} {
  strip_geometry
  set total 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set count [strip_pass]
    puts [format "Strips: pass %d moved %d buffers into the strips" $pass $count]
    incr total $count
    if {!$count} {
      break
    }
  }
  return $total
}

# Nets with pins in two columns, driver and loads apart, for the reports
proc strip_crossings {} {
  strip_geometry
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set columns {}
    foreach iterm [$net getITerms] {
      set column [strip_point_column [strip_iterm_xy $iterm]]
      if {$column >= 0} {
        dict set columns $column 1
      }
    }
    if {[dict size $columns] > 1} {
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------

# A clock buffer moved into a strip can be left with a long wire into a
# column. On run 22 the tree's wire23492, moved to the south strip at
# x = 330 um, drove wire23491 in the channel at x = 247 um over 137 um, and
# once routed its input read 84.6 ps at SS, the worst of nine clock pins
# over 60 ps. repair_clock_nets repeats only the wire from the clock port to
# a root buffer, and the clock slew repair reads only register clock pins,
# so such a wire gets a repeater here, half-way along the route that the
# router takes.

# Nets of the clock network, from the clock ports through buffers,
# inverters and clock gates, as the targets check walks them
proc clock_network_nets {} {
  set block [ord::get_db_block]
  set pending {}
  foreach name {clk_core clk_axi} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  set nets {}
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# The route of a wire from a driver to a load, as a list of points: along
# the strip first from a driver in a strip, down or up the column first from
# one in a column, and through the nearer strip between two columns
proc clock_wire_route {xd yd xl yl} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set driver_column [strip_column $xd $yd]
  set load_column   [strip_column $xl $yl]
  if {$driver_column < 0} {
    return [list [list $xd $yd] [list $xl $yd] [list $xl $yl]]
  }
  if {$load_column < 0 || $load_column == $driver_column} {
    return [list [list $xd $yd] [list $xd $yl] [list $xl $yl]]
  }
  set middle [expr {($::strip_y0 + $::strip_y1) / 2.0}]
  set strip_y [expr {($yd + $yl) / 2.0 < $middle ? $::strip_y0 - 2 * $dbu : $::strip_y1 + 2 * $dbu}]
  return [list [list $xd $yd] [list $xd $strip_y] [list $xl $strip_y] [list $xl $yl]]
}

proc route_length {points} {
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

proc route_middle {points} {
  set left [expr {[route_length $points] / 2.0}]
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$step >= $left && $step > 0} {
      set share [expr {$left / $step}]
      return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set left [expr {$left - $step}]
  }
  return [lindex $points end]
}

# Every clock net whose driver is more than limit (um, along the route) from
# a load, or whose slowest load is over the clock slew target and more than
# half of limit away, gets a repeater half-way to its far loads, which move
# onto it. Rounds until none is; returns the count of repeaters.
proc repeat_clock_wires {limit} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  strip_geometry
  set total 0
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    # Every decision of a round is taken before any edit (EST-0104).
    set plans {}
    foreach net [clock_network_nets] {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|INV|HB|ICG)} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lassign [strip_iterm_xy $driver] xd yd
      set loads {}
      set farthest 0.0
      set slowest 0.0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lassign [strip_iterm_xy $iterm] xl yl
        set distance [expr {[route_length [clock_wire_route $xd $yd $xl $yl]] / $dbu}]
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew 0.0
        foreach edge {rise fall} {
          set value [get_property $pin slew_max_$edge]
          if {[string is double -strict $value]} {
            set slew [expr {max($slew, $value)}]
          }
        }
        lappend loads [list $iterm $xl $yl $distance]
        set farthest [expr {max($farthest, $distance)}]
        set slowest  [expr {max($slowest, $slew)}]
      }
      if {$farthest <= $limit && ($slowest <= $::clock_slew_target || $farthest <= $limit / 2.0)} {
        continue
      }
      # The far loads are taken side by side (west, east, south, north of
      # the driver), since a repeater at the centre of loads on two sides
      # would stand beside the driver and shorten nothing.
      set master [[$driver getInst] getMaster]
      if {![regexp {^BUF} [$master getName]]} {
        set master [[ord::get_db] findMaster $::clock_split_buffer]
      }
      set sides [dict create]
      foreach load $loads {
        lassign $load iterm xl yl distance
        if {$distance <= $farthest / 2.0} {
          continue
        }
        set dx [expr {$xl - $xd}]
        set dy [expr {$yl - $yd}]
        set side [expr {abs($dx) >= abs($dy) ? ($dx < 0 ? "west" : "east") : ($dy < 0 ? "south" : "north")}]
        dict lappend sides $side $load
      }
      dict for {side far} $sides {
        set x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far])}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far])}]
        set point [route_middle [clock_wire_route $xd $yd $x $y]]
        if {abs([lindex $point 0] - $xd) + abs([lindex $point 1] - $yd) < $limit / 4.0 * $dbu} {
          continue
        }
        lappend plans [list $net $master $point [lmap load $far {lindex $load 0}] $farthest $slowest]
      }
    }
    foreach plan $plans {
      lassign $plan net master point iterms farthest slowest
      # Names go on from those of an earlier stage.
      set name clkwire_[incr ::clock_wire_count]
      while {[$block findInst ${name}_buffer] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
        set name clkwire_[incr ::clock_wire_count]
      }
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      $buffer setLocation [expr {round([lindex $point 0])}] [expr {round([lindex $point 1])}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
      }
      puts [format "Clock wire %s: %.1f um, %.1f ps at its slowest load, %d loads onto %s" \
        [$net getName] $farthest $slowest [llength $iterms] [$buffer getName]]
    }
    incr total [llength $plans]
    if {![llength $plans]} {
      break
    }
  }
  return $total
}
if {![info exists clock_wire_count]} {
  set clock_wire_count 0
}

# Worst transition over every load pin of the clock network at the slow
# corner, with the count over the clock slew target, for the stage figures
proc clock_pin_figures {stage} {
  set worst 0.0
  set where ""
  set over 0
  set count 0
  foreach net [clock_network_nets] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set slew 0.0
      foreach edge {rise fall} {
        set value [get_property [sta::find_pin $name] slew_max_$edge]
        if {![string is double -strict $value]} {
          error "clock_pin_figures: no transition at $name"
        }
        set slew [expr {max($slew, $value)}]
      }
      incr count
      if {$slew > $::clock_slew_target} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set where $name
      }
    }
  }
  set lines [list [format "%-22s %.1f" clock_pin_slew_ps $worst] [format "%-22s %d" clock_pins_over $over]]
  set file [open $::build_dir/reports/$stage.figures a]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
  puts "Clock pins: $count, worst $where"
}
