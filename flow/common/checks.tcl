# ============================================================================
# checks.tcl : constraint, macro and supply gate on a stage database
# ============================================================================

source [file dirname [info script]]/../$::env(DESIGN_NAME)/setup.tcl

set stage    $::env(CHECK_STAGE)
set failures 0

proc fail {message} {
  puts "CHECK FAIL: $message"
  incr ::failures
}

read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Any warning while the SDC is read means an object or an exception that
# matches nothing.
tee -variable sdc_log -quiet [list read_sdc $flow_sdc]
foreach line [split $sdc_log "\n"] {
  if {[string match *WARNING* $line] || [string match *ERROR* $line]} {
    fail "SDC: $line"
  }
}
set_parasitics
estimate_parasitics -placement

tee -variable setup_log -quiet {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks \
    -multiple_clock -no_input_delay -no_output_delay
}
set setup_lines [split [string trim $setup_log] "\n"]
foreach line $setup_lines {
  if {[string match Warning* $line]} {
    fail "timing setup: $line"
  }
}
if {$failures > 0} {
  puts [join [lrange $setup_lines 0 40] "\n"]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set grid   [expr {max(1, [$tech getManufacturingGrid])}]
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {![$inst isFixed]} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name is turned to [$inst getOrient]"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [$other getBBox]]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    if {[overlaps $box [$row getBBox]]} {
      fail "macro $name covers row [$row getName]"
      break
    }
  }

  # Signal pins on horizontal layers must sit on their layer's tracks. Only
  # unrotated orientations pass the check above, so a pin's height above the
  # macro's foot is kept or mirrored.
  set flipped [expr {[$inst getOrient] in {MX R180}}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} {
          continue
        }
        set tracks [$block findTrackGrid $layer]
        if {$tracks eq "NULL"} {
          continue
        }
        set offset [expr {([$geometry yMin] + [$geometry yMax]) / 2}]
        set centre [expr {$flipped ? [$box yMax] - $offset : [$box yMin] + $offset}]
        set on_track 0
        for {set pattern 0} {$pattern < [$tracks getNumGridPatternsY]} {incr pattern} {
          lassign [$tracks getGridPatternY $pattern] origin count step
          if {($centre - $origin) % $step == 0} {
            set on_track 1
          }
        }
        if {!$on_track} {
          fail "macro $name pin [[$iterm getMTerm] getName] is off the [$layer getName] tracks"
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open_supplies] <= 20} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 20} {
  fail "[expr {$open_supplies - 20}] more supply pins are unconnected"
}

# Cells are not on rows yet before detailed placement, so the grid is then
# checked with the fixed instances only.
set grid_args {}
if {[string match 2_* $stage] || [string match 3_1_* $stage]} {
  set grid_args -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_args} message]} {
    fail "grid $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "CHECK: $stage of $design_name fails $failures checks"
  exit 1
}
puts "CHECK: $stage of $design_name passes"
