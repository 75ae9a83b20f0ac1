# ============================================================================
# eco.tcl : the lane's threshold swaps on the routed database
# ============================================================================
#
# Sourced by flow/common/eco.tcl, with the filled database and its
# extraction loaded at SS and FF. The lane's whole sign-off run on the routed
# database (runs/run07) left four kinds of miss, each mended here by swaps
# between LVT and SLVT twins alone, since an ECO round with new cells could
# not be routed incrementally (runs/run08):
#
#   * setup at SS in u_register: cells on the failing paths go to SLVT,
#     gates first, then launching and capturing flops, then the clock
#     buffers above a launching flop (useful skew);
#   * transition at u_background pins a few ps over 150 ps: their drivers go
#     to SLVT, which drives harder;
#   * two packer port registers late against the port registers' mean clock
#     arrival: the clock buffers of their own local branch go to SLVT;
#   * hold at FF on a few scan hops: the capturing flop, or the leaf buffer
#     that clocks it, goes to SLVT, whichever holds setup.
#
# Every step reads its endpoints and cells before it edits, since a path
# read after an edit is stale (the timer crashed on one).

# Targets, in ps, of the flow's own extraction, which read the same setup
# slack as sign-off in run 07
set eco_setup_target 3.0
set eco_hold_target  1.5
set eco_slew_target  146.0
set eco_skew_target  40.0

# ----------------------------------------------------------------------------
# Setup at SS
# ----------------------------------------------------------------------------

# In each pass, every endpoint under the target has the LVT cell of largest
# stage delay on its worst path swapped; passes repeat until none is left.
proc eco_setup_pass {} {
  set picks {}
  foreach path [find_timing_paths -path_delay max -scenes ss -sort_by_slack \
                  -group_path_count 400 -endpoint_path_count 1] {
    if {[eco_ps [get_property $path slack]] >= $::eco_setup_target} {
      break
    }
    set best ""
    set best_delay -1
    set last_arrival ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [eco_ps [get_property $point arrival]]
      if {[get_property $pin direction] eq "output" && $last_arrival ne ""} {
        set cell [get_full_name [get_cells -of_objects $pin]]
        set master [get_name [get_lib_cells -of_objects [get_cells $cell]]]
        set delay [expr {$arrival - $last_arrival}]
        if {[string match *_ASAP7_75t_L $master] && $delay > $best_delay
            && [lsearch -exact $picks $cell] < 0} {
          set best $cell
          set best_delay $delay
        }
      }
      set last_arrival $arrival
    }
    if {$best ne ""} {
      lappend picks $best
    }
  }
  set swapped 0
  foreach cell $picks {
    incr swapped [eco_swap $cell SL]
  }
  return $swapped
}

# The launching flop's clock-to-output counts too: its output is the first
# point of a path, whose stage delay is taken from the clock edge.
proc eco_launch_pass {} {
  set picks {}
  foreach path [find_timing_paths -path_delay max -scenes ss -sort_by_slack \
                  -group_path_count 400 -endpoint_path_count 1] {
    if {[eco_ps [get_property $path slack]] >= $::eco_setup_target} {
      break
    }
    set start [get_property [lindex [get_property $path points] 0] pin]
    set cell [get_cells -quiet -of_objects $start]
    if {[llength $cell] == 0} {
      continue
    }
    set cell [get_full_name $cell]
    if {[lsearch -exact $picks $cell] < 0} {
      lappend picks $cell
    }
  }
  set swapped 0
  foreach cell $picks {
    incr swapped [eco_swap $cell SL]
  }
  return $swapped
}

# The capturing flop's setup time counts last: an SLVT flop needs less.
proc eco_capture_pass {} {
  set picks {}
  foreach path [find_timing_paths -path_delay max -scenes ss -sort_by_slack \
                  -group_path_count 400 -endpoint_path_count 1] {
    if {[eco_ps [get_property $path slack]] >= $::eco_setup_target} {
      break
    }
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {[llength $cell] && [lsearch -exact $picks [get_full_name $cell]] < 0} {
      lappend picks [get_full_name $cell]
    }
  }
  set swapped 0
  foreach cell $picks {
    incr swapped [eco_swap $cell SL]
  }
  return $swapped
}

# Gates and launching flops first, pass after pass; capturing flops once
# neither has a swap left.
for {set pass 1} {$pass <= 20} {incr pass} {
  set swapped [eco_setup_pass]
  set launched [eco_launch_pass]
  set captured 0
  if {$swapped + $launched == 0} {
    set captured [eco_capture_pass]
  }
  puts [format "ECO setup pass %d: %d gates, %d launching and %d capturing flops swapped, setup ss %.1f ps" \
          $pass $swapped $launched $captured [eco_worst max ss]]
  if {$swapped + $launched + $captured == 0} {
    break
  }
}

# Last, useful skew by threshold: the clock buffers above a launching flop
# of a path still short of the target go to SLVT, one trial at a time, from
# the flop upward while a buffer drives at most 16 clock pins. A trial is
# kept if worst setup gains and hold at FF keeps its count of endpoints
# under the target and its worst slack.
proc eco_hold_count {} {
  set count 0
  foreach path [find_timing_paths -path_delay min -scenes ff -sort_by_slack \
                  -group_path_count 1000 -endpoint_path_count 1] {
    if {[eco_ps [get_property $path slack]] >= $::eco_hold_target} {
      break
    }
    incr count
  }
  return $count
}

proc eco_clock_branch {flop limit} {
  set branch {}
  set pin [get_pins -quiet $flop/CLK]
  while {[llength $pin] && [llength $branch] < 4} {
    set net [get_nets -quiet -of_objects $pin]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > $limit} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_name [get_lib_cells -of_objects $cell]]]} {
      break
    }
    lappend branch [get_full_name $cell]
    set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  }
  return $branch
}

set launchers {}
foreach path [find_timing_paths -path_delay max -scenes ss -sort_by_slack \
                -group_path_count 400 -endpoint_path_count 1] {
  if {[eco_ps [get_property $path slack]] >= $eco_setup_target} {
    break
  }
  set cell [get_cells -quiet -of_objects [get_property [lindex [get_property $path points] 0] pin]]
  if {[llength $cell] && [lsearch -exact $launchers [get_full_name $cell]] < 0} {
    lappend launchers [get_full_name $cell]
  }
}
foreach flop $launchers {
  foreach buffer [eco_clock_branch $flop 16] {
    set setup_before [eco_worst max ss]
    if {$setup_before >= $eco_setup_target} {
      break
    }
    set hold_before  [eco_worst min ff]
    set count_before [eco_hold_count]
    if {![eco_swap $buffer SL]} {
      continue
    }
    set setup_after [eco_worst max ss]
    set hold_after  [eco_worst min ff]
    set count_after [eco_hold_count]
    if {$setup_after > $setup_before && $count_after <= $count_before
        && $hold_after >= min($hold_before, $eco_hold_target)} {
      puts [format "ECO skew: %s above %s to SLVT: setup ss %.1f to %.1f ps" $buffer $flop $setup_before $setup_after]
    } else {
      eco_revert $buffer
      puts [format "ECO skew: %s above %s to SLVT gave setup %.1f, hold %.1f (%d under target): undone" \
              $buffer $flop $setup_after $hold_after $count_after]
    }
  }
}
puts [format "ECO setup: %.1f ps at SS" [eco_worst max ss]]

# ----------------------------------------------------------------------------
# Data transition
# ----------------------------------------------------------------------------

# slew_max is the worst over the corners loaded.
set drivers {}
foreach pin [get_pins -quiet -hierarchical * -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $eco_slew_target} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver ne ""} {
    set name [get_full_name [get_cells -of_objects $driver]]
    if {[lsearch -exact $drivers $name] < 0} {
      lappend drivers $name
      puts [format "ECO transition: %s at %.1f ps, driver %s" [get_full_name $pin] $slew $name]
    }
  }
}
foreach name $drivers {
  eco_swap $name SL
}

# ----------------------------------------------------------------------------
# Port registers' clock arrival
# ----------------------------------------------------------------------------

set skip_ports {clk_core scan_en scan_mode}
source [file dirname [info script]]/port_registers.tcl
set arrivals [dict create]
dict for {name _} $::port_regs {
  set pin [get_pins -quiet $name/CLK]
  if {[llength $pin]} {
    dict set arrivals $name [eco_ps [get_property $pin arrival_max_rise]]
  }
}
set mean [expr "([join [dict values $arrivals] +]) / [dict size $arrivals]"]
puts [format "ECO port registers: %d, mean clock arrival %.1f ps" [dict size $arrivals] $mean]

# The clock buffers of a late register's own branch: its driver and the
# drivers above it, while each drives at most four clock pins.
set branch {}
dict for {name arrival} $arrivals {
  if {$arrival - $mean <= $eco_skew_target} {
    continue
  }
  puts [format "ECO port register %s at %.1f ps, %.1f ps after the mean" $name $arrival [expr {$arrival - $mean}]]
  set pin [get_pins $name/CLK]
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 4} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_name [get_lib_cells -of_objects $cell]]]} {
      break
    }
    if {[lsearch -exact $branch [get_full_name $cell]] < 0} {
      lappend branch [get_full_name $cell]
    }
    set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  }
}
foreach name $branch {
  eco_swap $name SL
  puts "ECO port branch: $name to SLVT"
}
dict for {name _} $arrivals {
  set arrival [eco_ps [get_property [get_pins $name/CLK] arrival_max_rise]]
  if {$arrival - $mean > $eco_skew_target - 10.0} {
    puts [format "ECO port register %s now at %.1f ps, %.1f ps after the mean" $name $arrival [expr {$arrival - $mean}]]
  }
}

# ----------------------------------------------------------------------------
# Setup again on the moved clock
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which the
# clock swaps above moved; the SDC is read again so that they follow it, as
# sign-off's do (one input path missed by 2.2 ps at sign-off otherwise).
read_sdc $::flow_sdc
puts [format "ECO: SDC read again, setup ss %.1f ps" [eco_worst max ss]]
for {set pass 1} {$pass <= 20} {incr pass} {
  set swapped [eco_setup_pass]
  set launched [eco_launch_pass]
  set captured 0
  if {$swapped + $launched == 0} {
    set captured [eco_capture_pass]
  }
  puts [format "ECO setup again, pass %d: %d gates, %d launching and %d capturing flops swapped, setup ss %.1f ps" \
          $pass $swapped $launched $captured [eco_worst max ss]]
  if {$swapped + $launched + $captured == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Hold at FF
# ----------------------------------------------------------------------------

# Endpoints under the hold target, read before any edit
set endpoints {}
foreach path [find_timing_paths -path_delay min -scenes ff -sort_by_slack \
                -group_path_count 100 -endpoint_path_count 1] {
  if {[eco_ps [get_property $path slack]] >= $eco_hold_target} {
    break
  }
  lappend endpoints [get_full_name [get_property $path endpoint]]
}

# A setup swap on a hold path is undone first, if the path's setup allows.
foreach endpoint $endpoints {
  set cells {}
  foreach path [find_timing_paths -to [get_pins $endpoint] -path_delay min -scenes ff -group_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  foreach cell $cells {
    if {[dict exists $::eco_swaps $cell]} {
      set setup_before [eco_worst max ss]
      eco_revert $cell
      if {[eco_worst max ss] < min($setup_before, $eco_setup_target)} {
        eco_swap $cell SL
      } else {
        puts "ECO hold: swap of $cell on the hold path to $endpoint undone"
      }
    }
  }
}

# Then the capturing flop, or the leaf buffer that clocks it, goes to SLVT;
# a trial is kept if the endpoint gains, worst setup stays at its target (or
# at its value before, if that was lower), and no more hold endpoints are
# under the target than before (eco_hold_count), the worst of them no worse.
foreach endpoint $endpoints {
  set slack [eco_pin_slack $endpoint min ff]
  if {$slack >= $eco_hold_target} {
    continue
  }
  set flop [get_full_name [get_cells -of_objects [get_pins $endpoint]]]
  set clock_net [get_nets -of_objects [get_pins $flop/CLK]]
  set leaf [get_full_name [get_cells -of_objects \
              [lindex [get_pins -of_objects $clock_net -filter "direction == output"] 0]]]
  # Then up to three clock cells above the leaf buffer: one swap at the leaf
  # left two scan hops at -0.2 and -0.1 ps (run 14).
  set trials [list $flop $leaf]
  set above $leaf
  for {set level 0} {$level < 3} {incr level} {
    set input [get_pins -quiet $above/CLK]
    if {![llength $input]} {
      set input [get_pins -quiet $above/A]
    }
    if {![llength $input]} {
      break
    }
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"] 0]
    if {$driver eq ""} {
      break
    }
    set above [get_full_name [get_cells -of_objects $driver]]
    lappend trials $above
  }
  foreach trial $trials {
    set setup_before [eco_worst max ss]
    set hold_before  [eco_worst min ff]
    set count_before [eco_hold_count]
    if {![eco_swap $trial SL]} {
      continue
    }
    set gained [eco_pin_slack $endpoint min ff]
    set setup_after [eco_worst max ss]
    set hold_after  [eco_worst min ff]
    set count_after [eco_hold_count]
    if {$gained > $slack && $setup_after >= min($setup_before, $eco_setup_target)
        && $count_after <= $count_before && $hold_after >= min($hold_before, $eco_hold_target)} {
      puts [format "ECO hold: %s at %.1f ps, %s to SLVT: %.1f ps" $endpoint $slack $trial $gained]
      set slack $gained
      if {$slack >= $eco_hold_target} {
        break
      }
    } else {
      eco_revert $trial
      puts [format "ECO hold: %s at %.1f ps, %s to SLVT gave %.1f ps (setup %.1f, hold %.1f): undone" \
              $endpoint $slack $trial $gained $setup_after $hold_after]
    }
  }
}
