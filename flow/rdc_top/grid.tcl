# ============================================================================
# grid.tcl : the top's M8 and M9 supply straps doubled on the routed database
# ============================================================================
#
# The whole sign-off run of the routed top measured a static drop of 2.70%
# (VDD) and 2.82% (VSS) at the lanes' centres against the top's 1.5% share
# (runs/run16): a lane's current comes down from the M9 pins through M8 and
# M7 to its M6 supply pins. No signal is routed on M8 or M9 at this level
# (signals M2 to M7), so straps added there touch no signal wire. Each supply
# gets one more M8 strap half-way between its straps, one more M9 strap
# half-way between its M9 straps, made a supply pin like the others, and the
# vias of the straps it crosses: M7 to M8 where a new M8 strap crosses an M7
# strap of its net, M8 to M9 wherever an M8 and an M9 strap of the net cross
# and have none. The vias are the grid's own (the same via masters at the
# same kinds of crossing), so the kit's cut rules hold as they do for the
# grid (V7 at 78 nm pitch, V8 at 114 nm).

# Straps of a net on a layer, as {xMin yMin xMax yMax} in database units
proc grid_straps {net layer} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $wire]
      }
    }
  }
  return $boxes
}

# The grid's via between two layers on a net: the first such via in use
proc grid_via {net bottom} {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        continue
      }
      if {[[$via getBottomLayer] getName] eq $bottom} {
        return $via
      }
    }
  }
  error "grid: no via above $bottom on [$net getName]"
}

# Centres of the vias of a net on a bottom layer, as a dict "x,y"
proc grid_via_sites {net bottom} {
  set sites [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via ne "NULL" && [[$via getBottomLayer] getName] eq $bottom} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict set sites "$x,$y" 1
      }
    }
  }
  return $sites
}

# Straps of the grid read from the database: the M8 straps run east to west
# and the M9 straps north to south, at one pitch each.
proc divide_upper_grid {m8_parts m9_parts} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set m8 [$tech findLayer M8]
  set m9 [$tech findLayer M9]
  set added_m8 0
  set added_m9 0
  set added_v7 0
  set added_v8 0
  foreach name {VDD VSS} {
    set net  [$block findNet $name]
    set wire [lindex [$net getSWires] 0]
    set v7   [grid_via $net M7]
    set v8   [grid_via $net M8]

    # New M8 straps half-way between the net's M8 straps
    set m8_straps [lsort -integer -index 1 [grid_straps $net M8]]
    set m8_new {}
    foreach a [lrange $m8_straps 0 end-1] b [lrange $m8_straps 1 end] {
      lassign $a x0 y0 x1 y1
      for {set part 1} {$part < $m8_parts} {incr part} {
        set shift [expr {([lindex $b 1] - $y0) * $part / $m8_parts}]
        lappend m8_new [list $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]
      }
    }
    foreach box $m8_new {
      odb::dbSBox_create $wire $m8 {*}$box STRIPE
      incr added_m8
    }

    # New M9 straps half-way between the net's M9 straps, each a pin
    set m9_straps [lsort -integer -index 0 [grid_straps $net M9]]
    set m9_new {}
    foreach a [lrange $m9_straps 0 end-1] b [lrange $m9_straps 1 end] {
      lassign $a x0 y0 x1 y1
      for {set part 1} {$part < $m9_parts} {incr part} {
        set shift [expr {([lindex $b 0] - $x0) * $part / $m9_parts}]
        lappend m9_new [list [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]
      }
    }
    set bterm [lindex [$net getBTerms] 0]
    foreach box $m9_new {
      odb::dbSBox_create $wire $m9 {*}$box STRIPE
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m9 {*}$box
      $pin setPlacementStatus FIRM
      incr added_m9
    }

    # M7 to M8 vias where a new M8 strap crosses an M7 strap of the net
    foreach box $m8_new {
      lassign $box x0 y0 x1 y1
      set y [expr {($y0 + $y1) / 2}]
      foreach strap [grid_straps $net M7] {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sy0 <= $y0 && $sy1 >= $y1 && $sx0 >= $x0 && $sx1 <= $x1} {
          odb::dbSBox_create $wire $v7 [expr {($sx0 + $sx1) / 2}] $y STRIPE
          incr added_v7
        }
      }
    }

    # M8 to M9 vias at every crossing of the net's M8 and M9 straps that has
    # none
    set sites [grid_via_sites $net M8]
    foreach h [grid_straps $net M8] {
      lassign $h hx0 hy0 hx1 hy1
      set y [expr {($hy0 + $hy1) / 2}]
      foreach v [grid_straps $net M9] {
        lassign $v vx0 vy0 vx1 vy1
        set x [expr {($vx0 + $vx1) / 2}]
        if {$vx0 < $hx0 || $vx1 > $hx1 || $hy0 < $vy0 || $hy1 > $vy1} {
          continue
        }
        if {[dict exists $sites "$x,$y"]} {
          continue
        }
        odb::dbSBox_create $wire $v8 $x $y STRIPE
        dict set sites "$x,$y" 1
        incr added_v8
      }
    }
  }
  puts "Grid: $added_m8 M8 straps, $added_m9 M9 straps (pins), $added_v7 M7-M8 vias and $added_v8 M8-M9 vias added"
}
