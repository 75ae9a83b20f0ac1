# ============================================================================
# eco.tcl : the top's metal-free ECO on the routed database
# ============================================================================
#
# Sourced by flow/common/eco.tcl, with the filled database and its
# extraction loaded at SS and FF. Every signal wire stays as routed: cells
# change threshold flavour only, between the kit's RVT, LVT and SLVT twins,
# which have the same outline, pins and obstructions (compared here master
# by master before each swap), and the supply straps added by grid.tcl lie
# on M8 and M9, where no signal is routed at this level.
#
#   * setup at SS: the LVT cell of largest stage delay on each failing path
#     goes to SLVT, pass after pass, then launching and capturing flops;
#   * useful skew for what is left: the capturing flop's clock cells go to
#     RVT, which clocks it later, and the launching end's to SLVT;
#   * hold at SS and FF: data cells of a failing path go from LVT to RVT,
#     which is slower, where the setup slack through the cell allows it; then
#     the capturing flop's clock cells go to SLVT, which clocks it earlier,
#     and last the launching flop's clock cells to RVT;
#   * port registers further than the target from the registers' mean
#     clock arrival: a late one's clock cells go to SLVT, an early one's to
#     RVT; every clock swap above a port register keeps the port registers
#     below it within the target (ports.tcl);
#   * transition: the driver of a pin over the target goes to SLVT;
#   * IR drop: M8 and M9 straps doubled (grid.tcl).
#
# Each step reads its endpoints before it edits, since a path read after an
# edit is stale. The steps and their order follow the misses of run 17's
# sign-off figures (runs/run17_top_signoff.rst).

source [file dirname [info script]]/grid.tcl
source [file dirname [info script]]/ports.tcl

# Targets in ps, on the flow's own extraction
set eco_setup_target 8.0
set eco_hold_target  2.0
set eco_slew_target  146.0
# A data cell goes to RVT only if the setup slack through it is at least this
set eco_rvt_room     10.0
# An SLVT data cell goes back to LVT for hold where the setup slack through
# it is at least eco_lvt_room, and keeps at least eco_hold_setup_floor after
# the swap. Run 36 left one hold endpoint at -0.8 ps at FF whose data cells,
# SLVT from the setup passes, had 8.3 ps of setup room: under eco_rvt_room
# and too little for the setup target of 8 ps after any swap. Sign-off's
# setup read within 0.1 ps of this session's in run 35.
set eco_lvt_room     4.0
set eco_hold_setup_floor 3.0
# Port registers stay within this of their mean clock arrival (47.05 ps in
# the limits)
set eco_skew_target  40.0
set eco_skew_setup_loss 3.0
# Each gap between the grid's M8 straps, and between its M9 straps, gets
# this many parts (grid.tcl)
set grid_m8_parts    3
set grid_m9_parts    4

# ----------------------------------------------------------------------------
# RVT views
# ----------------------------------------------------------------------------

read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
foreach corner $corners {
  set kit_corner [string toupper $corner]
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_RVT_${kit_corner}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_220122.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_RVT_${kit_corner}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_RVT_${kit_corner}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${kit_corner}_nldm_220123.lib
}

# The twin of a master in flavour R, L or SL, or "" where the kit has none
# or its outline or pins differ
proc top_twin {master flavour} {
  if {![regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$flavour" twin] || $twin eq $master} {
    return ""
  }
  set db  [ord::get_db]
  set old [$db findMaster $master]
  set new [$db findMaster $twin]
  if {$new eq "NULL" || [llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return ""
  }
  set old_pins [lsort [lmap term [$old getMTerms] {$term getName}]]
  set new_pins [lsort [lmap term [$new getMTerms] {$term getName}]]
  if {$old_pins ne $new_pins} {
    return ""
  }
  return $twin
}

proc top_swap {name flavour} {
  set cell [get_cells -quiet $name]
  if {[llength $cell] == 0} {
    return 0
  }
  set master [get_name [get_lib_cells -of_objects $cell]]
  set twin [top_twin $master $flavour]
  if {$twin eq ""} {
    return 0
  }
  replace_cell $cell [lindex [get_lib_cells */$twin] 0]
  if {![dict exists $::eco_swaps $name]} {
    dict set ::eco_swaps $name $master
  }
  return 1
}

proc top_revert {name} {
  if {![dict exists $::eco_swaps $name]} {
    return
  }
  set master [dict get $::eco_swaps $name]
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  dict unset ::eco_swaps $name
}

proc top_flavour {name} {
  set master [get_name [get_lib_cells -of_objects [get_cells $name]]]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}

# Worst setup slack through any output pin of a cell, in ps
proc top_cell_setup {name} {
  set worst 1e3
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, [eco_ps $slack])}]
    }
  }
  return $worst
}

# A path end by name: a pin, or else a port
proc top_point {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    return $pin
  }
  return [get_ports $name]
}

# Worst slack at one path end, in ps. An end can close paths of more than
# one group (u_flow's registers end clk_core paths and the reset's
# max-delay paths), so the paths are sorted before the first is taken.
proc top_pin_slack {name delay scene} {
  set paths [find_timing_paths -to [top_point $name] -path_delay $delay -scenes $scene -sort_by_slack \
               -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e3
  }
  return [eco_ps [get_property [lindex $paths 0] slack]]
}

# Worst slack of one scene over every path group, in ps
proc top_worst {delay scene} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e3
  }
  return [eco_ps [get_property [lindex $paths 0] slack]]
}

# Endpoints of one delay type and scene under a target, worst first
proc top_endpoints {delay scene target count} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack \
                  -group_path_count $count -endpoint_path_count 1] {
    if {[eco_ps [get_property $path slack]] >= $target} {
      break
    }
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  return $endpoints
}

# Points of a path from its startpoint on: with propagated clocks a path's
# points begin at the clock port and run through the launching clock tree.
proc top_data_points {path} {
  set start [get_full_name [get_property $path startpoint]]
  set points [get_property $path points]
  for {set index 0} {$index < [llength $points]} {incr index} {
    if {[get_full_name [get_property [lindex $points $index] pin]] eq $start} {
      return [lrange $points $index end]
    }
  }
  return $points
}

# Cells of the worst path to an endpoint: list of {name stage_delay}
proc top_path_cells {endpoint delay scene} {
  set cells {}
  foreach path [lrange [find_timing_paths -to [top_point $endpoint] -path_delay $delay -scenes $scene \
                         -sort_by_slack -group_path_count 1] 0 0] {
    set last ""
    foreach point [top_data_points $path] {
      set pin [get_property $point pin]
      set arrival [eco_ps [get_property $point arrival]]
      if {[get_property $pin direction] eq "output" && $last ne ""} {
        if {[catch {get_cells -quiet -of_objects $pin} cell]} {
          set cell {}
        }
        if {[llength $cell]} {
          lappend cells [list [get_full_name $cell] [expr {$arrival - $last}]]
        }
      }
      set last $arrival
    }
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Setup at SS
# ----------------------------------------------------------------------------

proc top_setup_pass {} {
  set picks {}
  foreach endpoint [top_endpoints max ss $::eco_setup_target 500] {
    set best ""
    set best_delay -1
    foreach item [top_path_cells $endpoint max ss] {
      lassign $item cell delay
      if {[top_flavour $cell] ne "SL" && $delay > $best_delay && [lsearch -exact $picks $cell] < 0} {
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
    incr swapped [top_swap $cell SL]
  }
  return $swapped
}

proc top_flop_pass {which} {
  set picks {}
  foreach path [find_timing_paths -path_delay max -scenes ss -sort_by_slack \
                  -group_path_count 500 -endpoint_path_count 1] {
    if {[eco_ps [get_property $path slack]] >= $::eco_setup_target} {
      break
    }
    if {$which eq "launch"} {
      set pin [get_property $path startpoint]
    } else {
      set pin [get_property $path endpoint]
    }
    # A port as either end has no cell
    if {[catch {get_cells -quiet -of_objects $pin} cell]} {
      continue
    }
    if {[llength $cell] && [lsearch -exact $picks [get_full_name $cell]] < 0} {
      lappend picks [get_full_name $cell]
    }
  }
  set swapped 0
  foreach cell $picks {
    if {[top_flavour $cell] ne "SL"} {
      incr swapped [top_swap $cell SL]
    }
  }
  return $swapped
}

proc top_setup_passes {label} {
  for {set pass 1} {$pass <= 20} {incr pass} {
    set gates [top_setup_pass]
    set launched [top_flop_pass launch]
    set captured 0
    if {$gates + $launched == 0} {
      set captured [top_flop_pass capture]
    }
    puts [format "ECO %s pass %d: %d gates, %d launching and %d capturing flops to SLVT, setup ss %.1f ps" \
            $label $pass $gates $launched $captured [top_worst max ss]]
    if {$gates + $launched + $captured == 0} {
      break
    }
  }
}

top_setup_passes setup

# Clock cells of a flop: its clock pin's driver and the cells above it,
# through buffers, inverters and clock gates, at most count of them
proc top_clock_cells {flop count} {
  return [top_clock_cells_from [get_pins -quiet $flop/CLK] $count]
}

# Clock cells above a clock pin (a flop's CLK or a lane's clk_core)
proc top_clock_cells_from {pin count} {
  set cells {}
  while {[llength $pin] && [llength $cells] < $count} {
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq "" || [catch {get_cells -of_objects $driver} cell]} {
      break
    }
    set cell [get_full_name $cell]
    lappend cells $cell
    set pin [get_pins -quiet $cell/CLK]
    if {![llength $pin]} {
      set pin [get_pins -quiet $cell/A]
    }
  }
  return $cells
}

# Port registers and the clock cells above them. A swap of such a cell
# moves port registers, and the hold swaps of run 20 took back part of what
# the port-register step had won (skew_1225_buffer24740 of the merge links'
# leaf to RVT): it is kept only if the port registers below the cell stay
# within eco_skew_target of the registers' mean clock arrival, or no
# further from it than before. The mean, over all 11,768 registers, is read
# once a step, since one swap moves it by hundredths of a picosecond.
set ::top_port_flops [top_port_registers]
set ::top_port_cells [top_port_clock_cells $::top_port_flops]
set ::top_mean [top_port_mean]
puts [format "ECO port registers: %d, %d clock cells above them, mean clock arrival %.1f ps" \
        [llength $::top_port_flops] [dict size $::top_port_cells] $::top_mean]

# Largest distance of the port registers below a cell from the mean, in ps
proc top_port_spread {cell} {
  return [tcl::mathfunc::max {*}[lmap flop [dict get $::top_port_cells $cell] \
                                   {expr {abs([top_arrival $flop] - $::top_mean)}}]]
}

# The spread before a swap of cell, or 0 where cell moves no port register
proc top_port_before {cell} {
  if {![dict exists $::top_port_cells $cell]} {
    return 0.0
  }
  return [top_port_spread $cell]
}

proc top_port_guard {cell before} {
  if {![dict exists $::top_port_cells $cell]} {
    return 1
  }
  return [expr {[top_port_spread $cell] <= max($::eco_skew_target, $before)}]
}

# Useful skew for what the swaps left: the capturing flop's clock cells go
# from LVT to RVT, which clocks it later, one trial at a time from the flop
# upward. A trial is kept if the endpoint gains, worst setup at SS is no
# worse, and the worst hold of each scene stays at its target (or at its
# value before, if that was lower).
proc top_capture_skew {} {
  foreach endpoint [top_endpoints max ss $::eco_setup_target 200] {
    if {![llength [get_pins -quiet $endpoint]]} {
      continue
    }
    set flop [get_full_name [get_cells -of_objects [get_pins $endpoint]]]
    set slack [top_pin_slack $endpoint max ss]
    foreach cell [top_clock_cells $flop 10] {
      if {$slack >= $::eco_setup_target} {
        break
      }
      if {[top_flavour $cell] ne "L"} {
        continue
      }
      set setup_before [top_worst max ss]
      set ss_before [top_worst min ss]
      set ff_before [top_worst min ff]
      set port_before [top_port_before $cell]
      if {![top_swap $cell R]} {
        puts "ECO skew: $cell has no RVT twin"
        continue
      }
      set gained [top_pin_slack $endpoint max ss]
      if {$gained > $slack && [top_worst max ss] >= $setup_before && [top_port_guard $cell $port_before]
          && [top_worst min ss] >= min($ss_before, $::eco_hold_target)
          && [top_worst min ff] >= min($ff_before, $::eco_hold_target)} {
        puts [format "ECO skew: %s to RVT above %s: %.1f to %.1f ps" $cell $endpoint $slack $gained]
        set slack $gained
      } else {
        puts [format "ECO skew: %s to RVT above %s gave %.1f ps, setup %.1f, hold ss %.1f, ff %.1f: undone" \
                $cell $endpoint $gained [top_worst max ss] [top_worst min ss] [top_worst min ff]]
        top_revert $cell
      }
    }
  }
  # Then the launching end's clock cells to SLVT, which launches earlier;
  # a lane's own clock feed counts as well.
  foreach endpoint [top_endpoints max ss $::eco_setup_target 200] {
    set paths [find_timing_paths -to [top_point $endpoint] -path_delay max -scenes ss -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
      continue
    }
    set clock_pin [get_property [lindex $paths 0] startpoint]
    if {[catch {get_cells -of_objects $clock_pin} launcher] || ![llength $launcher]} {
      continue
    }
    set slack [top_pin_slack $endpoint max ss]
    foreach cell [top_clock_cells_from $clock_pin 10] {
      if {$slack >= $::eco_setup_target} {
        break
      }
      if {[top_flavour $cell] ne "L"} {
        continue
      }
      set setup_before [top_worst max ss]
      set ss_before [top_worst min ss]
      set ff_before [top_worst min ff]
      set port_before [top_port_before $cell]
      if {![top_swap $cell SL]} {
        continue
      }
      set gained [top_pin_slack $endpoint max ss]
      if {$gained > $slack && [top_worst max ss] >= $setup_before && [top_port_guard $cell $port_before]
          && [top_worst min ss] >= min($ss_before, $::eco_hold_target)
          && [top_worst min ff] >= min($ff_before, $::eco_hold_target)} {
        puts [format "ECO skew: %s to SLVT at the launch of %s: %.1f to %.1f ps" $cell $endpoint $slack $gained]
        set slack $gained
      } else {
        puts [format "ECO skew: %s to SLVT at the launch of %s gave %.1f ps, setup %.1f, hold ss %.1f, ff %.1f: undone" \
                $cell $endpoint $gained [top_worst max ss] [top_worst min ss] [top_worst min ff]]
        top_revert $cell
      }
    }
  }
  puts [format "ECO skew: setup ss %.1f ps" [top_worst max ss]]
}

top_capture_skew

# ----------------------------------------------------------------------------
# Port registers' clock arrival
# ----------------------------------------------------------------------------

# A late port register's clock cells go to SLVT from the register upward,
# and an early one's to RVT; a swap is kept if the register moves toward the
# mean, the port registers below the cell stay within the target (or no
# further than before), and setup at SS and hold in each scene keep their
# worst (or their target).
proc top_port_skew {} {
  set flops $::top_port_flops
  set mean [top_port_mean]
  set ::top_mean $mean
  set off {}
  foreach flop $flops {
    if {abs([top_arrival $flop] - $mean) > $::eco_skew_target} {
      lappend off $flop
    }
  }
  puts [format "ECO port registers: %d of clk_core, mean clock arrival %.1f ps, %d further than %.1f ps from it" \
          [llength $flops] $mean [llength $off] $::eco_skew_target]
  # Worst setup may lose up to eco_skew_setup_loss over the whole step, for
  # the setup passes that follow to take back: on run 20's database, each
  # swap toward the mean of u_core_reset/_7_ cost 0.3 to 1.7 ps and was
  # refused under a rule of no loss at all.
  set setup_floor [expr {min([top_worst max ss] - $::eco_skew_setup_loss, $::eco_setup_target)}]
  foreach flop $off {
    set arrival [top_arrival $flop]
    set flavour [expr {$arrival > $mean ? "SL" : "R"}]
    foreach cell [top_clock_cells $flop 12] {
      if {abs($arrival - $mean) <= $::eco_skew_target} {
        break
      }
      if {[top_flavour $cell] ne "L"} {
        continue
      }
      set setup_before [top_worst max ss]
      set ss_before [top_worst min ss]
      set ff_before [top_worst min ff]
      set port_before [top_port_before $cell]
      if {![top_swap $cell $flavour]} {
        continue
      }
      set moved [top_arrival $flop]
      if {abs($moved - $mean) < abs($arrival - $mean) && [top_port_guard $cell $port_before]
          && [top_worst max ss] >= $setup_floor
          && [top_worst min ss] >= min($ss_before, $::eco_hold_target)
          && [top_worst min ff] >= min($ff_before, $::eco_hold_target)} {
        set arrival $moved
      } else {
        puts [format "ECO port register %s: %s to %s gave %+.1f ps, setup %.1f, hold ss %.1f, ff %.1f: undone" \
                $flop $cell $flavour [expr {$moved - $mean}] [top_worst max ss] [top_worst min ss] [top_worst min ff]]
        top_revert $cell
      }
    }
    puts [format "ECO port register %s now %+.1f ps from the mean" $flop [expr {$arrival - $mean}]]
  }
  set mean [top_port_mean]
  set ::top_mean $mean
  set arrivals [lmap flop $flops {top_arrival $flop}]
  puts [format "ECO port registers: mean %.1f ps, latest %+.1f ps and earliest %+.1f ps from it" $mean \
          [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}]]
}

top_port_skew

# The port budgets count from the port registers' mean clock arrival, which
# the swaps above moved, so the SDC is read again.
read_sdc $::flow_sdc
puts [format "ECO: SDC read again, setup ss %.1f ps" [top_worst max ss]]
top_setup_passes "setup after clock swaps"

# ----------------------------------------------------------------------------
# Hold at SS and FF
# ----------------------------------------------------------------------------

# A data cell's swap to RVT is kept if the endpoint gains and the setup
# slack through the cell stays at its target: a slower data cell cannot take
# hold from any path. A clock cell's swap to SLVT moves the launch of other
# paths as well, so it is kept only if the endpoint gains, worst setup at SS
# stays at its target (or at its value before, if that was lower), and the
# worst hold of each scene is no worse.
proc top_hold_trial {endpoint scene cell flavour slack {kind data}} {
  if {$kind eq "data"} {
    if {![top_swap $cell $flavour]} {
      return $slack
    }
    set gained [top_pin_slack $endpoint min $scene]
    set floor [expr {$flavour eq "L" ? $::eco_hold_setup_floor : $::eco_setup_target}]
    if {$gained > $slack && [top_cell_setup $cell] >= $floor} {
      return $gained
    }
    top_revert $cell
    return $slack
  }
  set setup_before [top_worst max ss]
  set ss_before [top_worst min ss]
  set ff_before [top_worst min ff]
  set port_before [top_port_before $cell]
  if {![top_swap $cell $flavour]} {
    return $slack
  }
  set gained [top_pin_slack $endpoint min $scene]
  if {$gained > $slack && [top_port_guard $cell $port_before] && [top_worst max ss] >= min($setup_before, $::eco_setup_target)
      && [top_worst min ss] >= min($ss_before, $::eco_hold_target)
      && [top_worst min ff] >= min($ff_before, $::eco_hold_target)} {
    return $gained
  }
  top_revert $cell
  return $slack
}

proc top_hold_scene {scene} {
  set ::top_mean [top_port_mean]
  set endpoints [top_endpoints min $scene $::eco_hold_target 2000]
  puts [format "ECO hold %s: %d endpoints under %.1f ps, worst %.1f ps" \
          $scene [llength $endpoints] $::eco_hold_target [top_worst min $scene]]
  set mended 0
  foreach endpoint $endpoints {
    set slack [top_pin_slack $endpoint min $scene]
    if {$slack >= $::eco_hold_target} {
      incr mended
      continue
    }
    set start $slack
    # Data cells from LVT to RVT, or from SLVT back to LVT, the one with
    # most setup room first
    set trials {}
    foreach item [top_path_cells $endpoint min $scene] {
      set cell [lindex $item 0]
      set room [top_cell_setup $cell]
      switch -- [top_flavour $cell] {
        L  { if {$room >= $::eco_rvt_room} { lappend trials [list $cell $room R] } }
        SL { if {$room >= $::eco_lvt_room} { lappend trials [list $cell $room L] } }
      }
    }
    foreach trial [lsort -real -decreasing -index 1 $trials] {
      set slack [top_hold_trial $endpoint $scene [lindex $trial 0] [lindex $trial 2] $slack data]
      if {$slack >= $::eco_hold_target} {
        break
      }
    }
    # Then the capturing flop and up to ten clock cells above it to SLVT
    if {$slack < $::eco_hold_target && [llength [get_pins -quiet $endpoint]]} {
      set flop [get_full_name [get_cells -of_objects [get_pins $endpoint]]]
      set clock_cells [concat [list $flop] [top_clock_cells $flop 10]]
      foreach cell $clock_cells {
        if {[top_flavour $cell] eq "L"} {
          set slack [top_hold_trial $endpoint $scene $cell SL $slack clock]
        }
        if {$slack >= $::eco_hold_target} {
          break
        }
      }
    }
    # Last, the launching flop's clock cells to RVT, which launches later
    if {$slack < $::eco_hold_target} {
      set start [get_property [lindex [find_timing_paths -to [top_point $endpoint] \
                   -path_delay min -scenes $scene -sort_by_slack -group_path_count 1] 0] startpoint]
      if {![catch {get_cells -of_objects $start} launch] && [llength $launch]} {
        foreach cell [top_clock_cells [get_full_name $launch] 10] {
          if {[top_flavour $cell] eq "L"} {
            set slack [top_hold_trial $endpoint $scene $cell R $slack clock]
          }
          if {$slack >= $::eco_hold_target} {
            break
          }
        }
      }
    }
    if {$slack >= $::eco_hold_target} {
      incr mended
    }
  }
  puts [format "ECO hold %s: %d of %d endpoints mended, worst %.1f ps" \
          $scene $mended [llength $endpoints] [top_worst min $scene]]
  foreach path [find_timing_paths -path_delay min -scenes $scene -sort_by_slack \
                  -group_path_count 12 -endpoint_path_count 1 -slack_max 0] {
    puts [format "ECO hold %s left: %.1f ps from %s to %s" $scene [eco_ps [get_property $path slack]] \
            [get_full_name [get_property [lindex [get_property $path points] 0] pin]] \
            [get_full_name [get_property $path endpoint]]]
  }
}

top_hold_scene ff
top_hold_scene ss
top_hold_scene ff

# ----------------------------------------------------------------------------
# Transition
# ----------------------------------------------------------------------------

set drivers {}
foreach pin [get_pins -quiet -hierarchical * -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $eco_slew_target} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver ne "" && [llength [get_cells -quiet -of_objects $driver]]} {
    set name [get_full_name [get_cells -of_objects $driver]]
    if {[lsearch -exact $drivers $name] < 0} {
      lappend drivers $name
      puts [format "ECO transition: %s at %.1f ps, driver %s" [get_full_name $pin] $slew $name]
    }
  }
}
foreach name $drivers {
  if {[top_flavour $name] ne "SL"} {
    top_swap $name SL
  }
}

# The hold and transition swaps moved clock cells as well, so the SDC is
# read again before the last setup passes.
read_sdc $::flow_sdc
top_setup_passes "setup again"
top_capture_skew
read_sdc $::flow_sdc
top_setup_passes "setup last"

# ----------------------------------------------------------------------------
# Supply grid
# ----------------------------------------------------------------------------

divide_upper_grid $grid_m8_parts $grid_m9_parts
