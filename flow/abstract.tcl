# ============================================================================
# abstract.tcl : lane LEF abstract and one-corner Liberty model
# ============================================================================

source [file dirname [info script]]/rdc_lane/setup.tcl

set stage    $::env(ABSTRACT_STAGE)
set view     $::env(VIEW_NAME)
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $build_dir}]
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "the lane's views are written one corner a session"
}

read_db $build_dir/$stage.odb

# The views carry no driving cell on any input. A driver on the clock port
# would be counted into every arc of the model, which hides hold at the top.
set ::rdc_views 1
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $flow_sdc
set_parasitics
if {$stage eq "6_final"} {
  read_spef $build_dir/6_final.spef
} else {
  estimate_parasitics -placement
}

# write_timing_model counts source latency into the model, so it is zeroed.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${view}_$corner -cell_name rdc_lane $view_dir/${view}_$corner.lib

# The top balances its tree against the lane's mean register insertion.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$view.lef
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set file [open $view_dir/$view.insertion w]
  puts $file [format "%.1f" [expr "([join $arrivals +]) / [llength $arrivals]"]]
  close $file
}

# ----------------------------------------------------------------------------
# Derated setup and hold
# ----------------------------------------------------------------------------

# write_timing_model takes its setup and hold values from delays without the
# OCV derates, and the top can't derate a check value, because it stands for
# a data path less a clock path. Each value is raised by what the derates
# cost the worst path of its port and edge. This runs after the model is
# written, since a model written after a timing update also derates its
# output arcs, which the top derates again.

# Worst setup and hold figure inside the lane for each input, edge and check:
# slack plus the input's external delay for setup, less it for hold, so that
# the derated clock arrival at the port's reference register cancels out
proc port_figures {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set figures [dict create]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    foreach edge {rise fall} {
      foreach {check delay sign} {setup max 1 hold min -1} {
        foreach end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1] {
          set outside [get_property [lindex [get_property $end points] 0] arrival]
          set figure  [expr {[get_property $end slack] + $sign * $outside}]
          if {![dict exists $figures $name $check $edge] || $figure < [dict get $figures $name $check $edge]} {
            dict set figures $name $check $edge $figure
          }
        }
      }
    }
  }
  return $figures
}

set derated [port_figures]
unset_timing_derate
set plain [port_figures]

set lib  $view_dir/${view}_$corner.lib
set file [open $lib]
set lines [split [read $file] "\n"]
close $file

set pin   ""
set check ""
set edge  ""
set raised {}
set kept   {}
set model  {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    set check [lindex [regexp -inline {^(setup|hold)_rising$} $type] 1]
  } elseif {[regexp {(rise|fall)_constraint\(scalar\)} $line -> edge]} {
  } elseif {$check ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);)$} $line -> head value tail]} {
    if {[dict exists $derated $pin $check $edge] && [dict exists $plain $pin $check $edge]} {
      set cost [expr {[dict get $plain $pin $check $edge] - [dict get $derated $pin $check $edge]}]
      set line [format "%s%.5f%s" $head [expr {$value + $cost}] $tail]
      lappend raised $cost
    } else {
      lappend kept "$pin $check $edge"
    }
  }
  lappend model $line
}
if {[llength $kept]} {
  error "no timed path for [llength $kept] setup and hold values of the view, first [lindex $kept 0]"
}

set file [open $lib w]
puts -nonewline $file [join $model "\n"]
close $file
puts [format "Derated setup and hold: %d values raised by %.1f to %.1f ps" \
  [llength $raised] [tcl::mathfunc::min {*}$raised] [tcl::mathfunc::max {*}$raised]]
