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
