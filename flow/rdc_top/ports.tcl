# ============================================================================
# ports.tcl : the top's port registers and their clock arrival
# ============================================================================
#
# Sourced by the routed repeater stage (route_eco.tcl) and the final ECO
# (eco.tcl). The port budgets of the SDC count from the mean clock arrival
# of the clock's registers (at_mean_arrival), and the limits hold each port
# register within 5% of the period of that mean (port skew).

# A time from the timer in ps (a value in seconds is scaled)
proc port_ps {value} {
  if {$value != 0 && abs($value) < 1e-6} {
    return [expr {$value * 1e12}]
  }
  return $value
}

# Port registers of clk_core: every register that a data input reaches or
# that reaches an output port (the resets and scan controls are timed by
# set_max_delay or case analysis alone)
proc top_port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {clk_core clk_axi scan_en scan_mode rst_core_n rst_axi_n}} {
      lappend inputs $port
    }
  }
  set flops [dict create]
  set pins [concat [get_fanout -flat -endpoints_only -from $inputs] \
                   [get_fanin -flat -startpoints_only -to [all_outputs]]]
  foreach pin $pins {
    if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {![llength $clock_pin]} {
      continue
    }
    if {[catch {get_property $clock_pin clocks} clocks]} {
      set clocks [get_property $clock_pin clock_domains]
    }
    if {[lsearch -exact [lmap clock $clocks {get_name $clock}] clk_core] >= 0} {
      dict set flops [get_full_name $cell] 1
    }
  }
  return [dict keys $flops]
}

# Registers of clk_core that a data input reaches, as a dict of names
proc top_input_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {clk_core clk_axi scan_en scan_mode rst_core_n rst_axi_n}} {
      lappend inputs $port
    }
  }
  set flops [dict create]
  foreach pin [get_fanout -flat -endpoints_only -from $inputs] {
    if {![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
      dict set flops [get_full_name $cell] 1
    }
  }
  return $flops
}

# A register's clock arrival at SS in ps, midway between its early and late
# arrival, as the SDC's port budgets (at_mean_arrival) measure it
proc top_arrival {flop} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $flop/CLK]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk_core ss] * 1e12}]
}

# The mean clock arrival of clk_core's registers at SS, which the port
# budgets count from (ps)
proc top_port_mean {{flops {}}} {
  return [port_ps [mean_clock_arrival clk_core ss]]
}

# Latest port register's arrival after the mean, in ps
proc top_port_latest {flops} {
  set mean [top_port_mean]
  return [expr {[tcl::mathfunc::max {*}[lmap flop $flops {top_arrival $flop}]] - $mean}]
}

# Clock cells above the port registers (buffers, inverters and gates up to
# the clock port), as a dict from instance name to the port registers below
proc top_port_clock_cells {flops} {
  set cells [dict create]
  foreach flop $flops {
    set pin [get_pins -quiet $flop/CLK]
    while {[llength $pin]} {
      set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
      if {$driver eq "" || [catch {get_cells -of_objects $driver} cell] || ![llength $cell]} {
        break
      }
      set name [get_full_name $cell]
      dict lappend cells $name $flop
      set pin [get_pins -quiet $name/A]
      if {![llength $pin]} {
        set pin [get_pins -quiet $name/CLK]
      }
    }
  }
  return $cells
}
