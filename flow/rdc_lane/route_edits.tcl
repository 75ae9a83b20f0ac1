# ============================================================================
# route_edits.tcl : the lane's own edits at global route (sourced by route.tcl)
# ============================================================================
#
# The lane's whole sign-off run on the routed database (run 07) left four
# kinds of miss: two packer port registers 59 ps after the port registers'
# mean clock arrival (limit 47.05 ps), a few pins in u_background at 151 to
# 154 ps of transition (limit 150 ps), setup at SS on 14 endpoints in
# u_register (-25.3 ps) and hold at FF on 3 scan hops (-0.5 ps). An ECO round
# on the routed database could not be routed incrementally (the detailed
# router took up every net again, runs/run08), so these edits are made in
# the global-route stage, ahead of the global route, on the placement
# estimate; the stock repairs after the global route then run to the
# margins set here.

set block [ord::get_db_block]


# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Port registers are found here so that useful skew leaves them alone. An
# earlier form of this script also moved a late port register to the nearest
# leaf net near the mean arrival; that leaf belonged to another clock gate,
# which changed the register's function, and sign-off's equivalence check
# failed on it (runs/run09). No register changes its clock net here.

set skip_ports {clk_core scan_en scan_mode rst_core_n}
source [file dirname [info script]]/port_registers.tcl
puts "ECO: [dict size $port_regs] port registers"

# ----------------------------------------------------------------------------
# Transitions
# ----------------------------------------------------------------------------

# The driver of each pin within eco_slew_margin of the 150 ps limit at any
# corner steps up to the next drive strength of its own kind.
set eco_slew_limit 142.0
proc stronger_cell {name} {
  if {![regexp {^(.*x)(p?)([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} $name -> stem point drive flag suffix]} {
    return ""
  }
  set current [expr {$point eq "p" ? 0.0 + "0.$drive" : double($drive)}]
  set best ""
  set best_drive inf
  foreach cell [get_lib_cells */${stem}*${suffix}] {
    set other [get_name $cell]
    if {![regexp {^(.*x)(p?)([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} $other -> ostem opoint odrive oflag osuffix]} {
      continue
    }
    if {$ostem ne $stem || $osuffix ne $suffix} {
      continue
    }
    set value [expr {$opoint eq "p" ? 0.0 + "0.$odrive" : double($odrive)}]
    if {$value > $current && $value < $best_drive && [lsearch -exact $::dont_use_cells $other] < 0} {
      set best $other
      set best_drive $value
    }
  }
  return $best
}

set resized {}
foreach pin [get_pins -quiet -hierarchical * -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $eco_slew_limit} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    continue
  }
  set cell [get_cells -of_objects $driver]
  set name [get_full_name $cell]
  if {[lsearch -exact $resized $name] >= 0} {
    continue
  }
  set next [stronger_cell [get_name [get_lib_cells -of_objects $cell]]]
  if {$next ne ""} {
    replace_cell $cell [lindex [get_lib_cells */$next] 0]
    lappend resized $name
    puts [format "ECO: %s at %.1f ps, driver %s now %s" [get_full_name $pin] $slew $name $next]
  }
}
puts "ECO: [llength $resized] drivers stepped up for transition"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Useful skew for the last setup misses
# ----------------------------------------------------------------------------

# A register that still misses setup at SS, or holds less than
# skew_setup_target, gets its clock delayed by a chain of delay buffers at
# its clock pin, where the paths that it launches leave room for the delay.
# Hold is repaired after the global route. Port registers are left alone
# (port skew).
set skew_setup_target 12.0

# The stock repair ran to its 5 ps margin before; here it runs to the skew
# target, which covers the 6 ps that setup lost from global route to
# sign-off in run 07.
repair_timing -setup -setup_margin $skew_setup_target -verbose

set skew_room         10.0
set skew_buffer_delay 12.0
# Path slacks come in the SDC's unit (ps); a value in seconds is scaled.
proc ps_of {value} {
  if {$value != 0 && abs($value) < 1e-6} {
    return [expr {$value * 1e12}]
  }
  return $value
}
set skewed 0
# Endpoints and slacks are read before any edit: a path read after an edit
# is stale (the timer crashed on one).
set candidates {}
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 200 -endpoint_path_count 1] {
  set slack [ps_of [get_property $path slack]]
  if {$slack >= $skew_setup_target} {
    break
  }
  lappend candidates [list [get_full_name [get_cells -of_objects [get_property $path endpoint]]] $slack]
}
foreach candidate $candidates {
  lassign $candidate name slack
  set cell [get_cells $name]
  if {![string match SDF* [get_name [get_lib_cells -of_objects $cell]]] || [dict exists $port_regs $name]} {
    continue
  }
  set need [expr {$skew_setup_target - $slack}]
  set out [find_timing_paths -from [get_pins $name/CLK] -path_delay max -group_path_count 1]
  set out_slack [expr {[llength $out] ? [ps_of [get_property [lindex $out 0] slack]] : 1e3}]
  if {$out_slack < $need + $skew_room} {
    puts [format "Skew: %s misses by %.1f ps, its own paths hold %.1f ps: left" $name $slack $out_slack]
    continue
  }
  set count [expr {int(ceil($need / $skew_buffer_delay))}]
  delay_pin $name CLK $count
  incr skewed
  puts [format "Skew: %s at %.1f ps, its own paths at %.1f ps: %d delay buffers" $name $slack $out_slack $count]
}
puts "Skew: $skewed registers delayed"

# The repairs after the global route run to the skew target for setup, and
# keep transitions 6 ps under the limit, which covers what setup and
# transition lost from global route to sign-off in run 07.
set setup_margin $skew_setup_target
set slew_margin  4
