# ============================================================================
# swaps.tcl : B0's threshold swaps on the routed and extracted database
# ============================================================================
#
# Sourced by eco.tcl in its final session, once B0's route is extracted at
# every corner. The routed B0 lane read setup 18 ps worse at SS than its
# edit session had estimated (run 36: -14.9 ps against +3.5), on new nets
# that the route of the touched nets alone took round their held
# neighbours. A cell and its twin of another threshold flavour have the same
# outline, pins and obstructions, so a swap leaves every wire and the
# extraction as they are and needs no route. Clock cells are frozen and
# never swapped; flops may be, since their clock-to-output is data side.
#
#   1. Setup at SS: on each endpoint under b0_setup_target, the data cell of
#      largest stage delay that has a faster twin (RVT to LVT, LVT to SLVT)
#      is swapped, pass after pass.
#   2. Hold: a setup swap on a path under b0_hold_target is undone if setup
#      allows; then the data cells of the hold path are tried slower (SLVT
#      to LVT, LVT to RVT where RVT views are loaded), each trial kept only
#      if the endpoint gains, worst setup stays at its target (or its value
#      before) and the worst hold of each corner is no worse.

set ::b0_swaps [dict create]

# Path slacks come in the SDC's unit (ps); a value in seconds is scaled.
proc b0s_ps {value} {
  if {$value != 0 && abs($value) < 1e-6} {
    return [expr {$value * 1e12}]
  }
  return $value
}

# Worst slack of a corner over every path group (find_timing_paths gives the
# first group's path first: at the top, the reset's max_delay at +888 ps)
proc b0s_worst {delay corner} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $delay]]
}

proc b0s_pin_slack {pin delay corner} {
  set paths [find_timing_paths -to $pin -path_delay $delay -scenes $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e3
  }
  return [b0s_ps [get_property [lindex $paths 0] slack]]
}

# The twin of a master one flavour faster (dir 1) or slower (dir -1), or ""
proc b0s_twin {master dir} {
  set order {R L SL}
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} {
    return ""
  }
  set index [expr {[lsearch -exact $order $flavour] + $dir}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_[lindex $order $index]
  set db [ord::get_db]
  set old [$db findMaster $master]
  set new [$db findMaster $twin]
  if {$new eq "NULL" || [llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]
      || [llength [$old getMTerms]] != [llength [$new getMTerms]]} {
    return ""
  }
  return $twin
}

# A cell of the clock network (a clock pin on its output) is frozen
proc b0s_clock_cell {cell} {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[get_property $pin is_clock]} {
      return 1
    }
  }
  return 0
}

# Swap a cell one flavour in a direction; returns 1 if it swapped
proc b0s_swap {name dir} {
  set cell [get_cells -quiet $name]
  if {[llength $cell] == 0 || [b0s_clock_cell $cell]} {
    return 0
  }
  set master [get_name [get_lib_cells -of_objects $cell]]
  set twin [b0s_twin $master $dir]
  if {$twin eq ""} {
    return 0
  }
  replace_cell $cell [lindex [get_lib_cells */$twin] 0]
  if {![dict exists $::b0_swaps $name]} {
    dict set ::b0_swaps $name $master
  } elseif {[dict get $::b0_swaps $name] eq $twin} {
    dict unset ::b0_swaps $name
  }
  return 1
}

proc b0s_revert {name} {
  if {![dict exists $::b0_swaps $name]} {
    return
  }
  replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $::b0_swaps $name]] 0]
  dict unset ::b0_swaps $name
}

# Data cells of a path (each output pin's cell) with their stage delay
proc b0s_path_cells {path} {
  set cells {}
  set last ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [b0s_ps [get_property $point arrival]]
    if {[get_property $pin direction] eq "output" && $last ne ""} {
      lappend cells [list [get_full_name [get_cells -of_objects $pin]] [expr {$arrival - $last}]]
    }
    set last $arrival
  }
  return $cells
}

proc b0s_setup_pass {corner target} {
  set picks {}
  foreach path [find_timing_paths -path_delay max -scenes $corner -sort_by_slack \
                  -group_path_count 400 -endpoint_path_count 1] {
    if {[b0s_ps [get_property $path slack]] >= $target} {
      break
    }
    set best ""
    set best_delay -1
    foreach item [b0s_path_cells $path] {
      lassign $item cell delay
      set master [get_name [get_lib_cells -of_objects [get_cells $cell]]]
      if {$delay > $best_delay && [lsearch -exact $picks $cell] < 0 && [b0s_twin $master 1] ne ""
          && ![b0s_clock_cell [get_cells $cell]]} {
        set best $cell
        set best_delay $delay
      }
    }
    if {$best ne ""} {
      lappend picks $best
    }
  }
  set swapped 0
  foreach cell $picks {
    incr swapped [b0s_swap $cell 1]
  }
  return $swapped
}

# Hold endpoints under the target at any corner, worst first
proc b0s_hold_endpoints {corners target} {
  set endpoints [dict create]
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -sort_by_slack \
                    -group_path_count 200 -endpoint_path_count 1] {
      set slack [b0s_ps [get_property $path slack]]
      if {$slack >= $target} {
        break
      }
      set name [get_full_name [get_property $path endpoint]]
      if {![dict exists $endpoints $name] || $slack < [lindex [dict get $endpoints $name] 1]} {
        dict set endpoints $name [list $corner $slack]
      }
    }
  }
  return $endpoints
}

proc b0s_worst_hold {corners} {
  set worst 1e3
  foreach corner $corners {
    set worst [expr {min($worst, [b0s_worst min $corner])}]
  }
  return $worst
}

# Runs both steps; returns the number of cells swapped
proc b0_threshold_swaps {corners setup_corner setup_target hold_target} {
  set setup_start [b0s_worst max $setup_corner]
  puts [format "B0 swaps: before, setup %s %.1f ps, hold %.1f ps" $setup_corner $setup_start \
          [b0s_worst_hold $corners]]
  for {set pass 1} {$pass <= 20} {incr pass} {
    set swapped [b0s_setup_pass $setup_corner $setup_target]
    puts [format "B0 swaps: setup pass %d, %d cells faster, setup %s %.1f ps" $pass $swapped $setup_corner \
            [b0s_worst max $setup_corner]]
    if {$swapped == 0} {
      break
    }
  }

  # Setup swaps on hold paths
  dict for {endpoint item} [b0s_hold_endpoints $corners $hold_target] {
    lassign $item corner slack
    set paths [find_timing_paths -to [get_pins $endpoint] -path_delay min -scenes $corner -group_path_count 1]
    foreach path $paths {
      foreach cell_item [b0s_path_cells $path] {
        set cell [lindex $cell_item 0]
        if {![dict exists $::b0_swaps $cell]} {
          continue
        }
        set setup_before [b0s_worst max $setup_corner]
        set master   [get_name [get_lib_cells -of_objects [get_cells $cell]]]
        set original [dict get $::b0_swaps $cell]
        b0s_revert $cell
        if {[b0s_worst max $setup_corner] < min($setup_before, $setup_target)} {
          replace_cell [get_cells $cell] [lindex [get_lib_cells */$master] 0]
          dict set ::b0_swaps $cell $original
        } else {
          puts "B0 swaps: $cell on the hold path to $endpoint back to its A0 flavour"
        }
      }
    }
  }

  # Slower cells on the remaining hold paths
  dict for {endpoint item} [b0s_hold_endpoints $corners $hold_target] {
    lassign $item corner slack
    set path [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay min -scenes $corner \
                        -group_path_count 1] 0]
    if {$path eq ""} {
      continue
    }
    set cells [lsort -real -decreasing -index 1 [b0s_path_cells $path]]
    foreach cell_item $cells {
      set cell [lindex $cell_item 0]
      set setup_before [b0s_worst max $setup_corner]
      set hold_before  [b0s_worst_hold $corners]
      set saved [dict get $::b0_swaps]
      if {![b0s_swap $cell -1]} {
        continue
      }
      set gained      [b0s_pin_slack [get_pins $endpoint] min $corner]
      set setup_after [b0s_worst max $setup_corner]
      set hold_after  [b0s_worst_hold $corners]
      if {$gained > $slack && $setup_after >= min($setup_before, $setup_target)
          && $hold_after >= min($hold_before, $hold_target)} {
        puts [format "B0 swaps: hold %s at %s %.1f ps, %s slower: %.1f ps" $endpoint $corner $slack $cell $gained]
        set slack $gained
        if {$slack >= $hold_target} {
          break
        }
      } else {
        b0s_swap $cell 1
        set ::b0_swaps $saved
        puts [format "B0 swaps: hold %s at %s %.1f ps, %s slower gave %.1f ps (setup %.1f, hold %.1f): undone" \
                $endpoint $corner $slack $cell $gained $setup_after $hold_after]
      }
    }
  }
  puts [format "B0 swaps: after, setup %s %.1f ps, hold %.1f ps, %d cells swapped" $setup_corner \
          [b0s_worst max $setup_corner] [b0s_worst_hold $corners] [dict size $::b0_swaps]]
  return [dict size $::b0_swaps]
}
