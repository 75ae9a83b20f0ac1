# ============================================================================
# route_eco.tcl : buffers added on the routed database, routed incrementally
# ============================================================================
#
# Transitions that only the routed extraction shows are mended here, ahead
# of fill. Two kinds are taken:
#
#   * a data net whose far loads come within eco_data_slew_window of the
#     150 ps limit while its driver is fast: those loads get a buffer of
#     their own at their centre (the wire, not the driver, is slow);
#   * a clock net whose far loads pass clock_slew_target: a buffer goes
#     half-way between the driver and their centre, so that each half of
#     the long wire is short.
#
# Every other cell is locked while the new buffers are legalized, and the
# global router takes up the touched nets alone. The detailed router then
# routes the block again on the updated guides (eco_route.tcl). A database
# with nothing to mend passes unchanged.

source [file dirname [info script]]/../$::env(DESIGN_NAME)/setup.tcl
source [file dirname [info script]]/eco_route.tcl
source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/../$::env(DESIGN_NAME)/closing.tcl

set ::clock_tree_built 1
load_stage 5_2_route

if {![info exists eco_data_slew_limit]} {
  set eco_data_slew_limit 150.0
}
if {![info exists eco_data_slew_window]} {
  set eco_data_slew_window 20.0
}
if {![info exists eco_data_buffer]} {
  set eco_data_buffer BUFx6f_ASAP7_75t_SL
}
if {![info exists eco_clock_buffer]} {
  set eco_clock_buffer BUFx12f_ASAP7_75t_SL
}

set block [ord::get_db_block]
rename_net_named_insts

# ----------------------------------------------------------------------------
# Extraction of the routed database, by which the edits are chosen
# ----------------------------------------------------------------------------

extract_corner_parasitics 5_3_eco.before

# Worst transition at a pin over every loaded corner, in ps
proc eco_slew {pin} {
  return [get_property $pin slew_max]
}

# Centre of a list of instances, in um (names as the timer gives them)
proc eco_centre {inst_names} {
  set x 0.0
  set y 0.0
  foreach name $inst_names {
    set box [[sta::sta_to_db_inst [get_cells $name]] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2000.0}]
  }
  set count [llength $inst_names]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Clock nets: from the clock ports through buffers, inverters and clock gates
proc eco_clock_nets {} {
  set nets {}
  foreach port [get_ports -quiet {clk_core clk_axi}] {
    set bterm [[ord::get_db_block] findBTerm [get_name $port]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  set seen [dict create]
  set result {}
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend result [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $result
}

# ----------------------------------------------------------------------------
# Decisions, all read before any edit
# ----------------------------------------------------------------------------

set clock_nets [eco_clock_nets]
set edits {}

# Data nets
set data_nets [dict create]
foreach pin [get_pins -quiet -hierarchical * -filter "direction == input"] {
  if {[eco_slew $pin] > $eco_data_slew_limit} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [lsearch -exact $clock_nets [get_full_name $net]] < 0} {
      dict set data_nets [get_full_name $net] 1
    }
  }
}
foreach net_name [dict keys $data_nets] {
  set net    [get_nets $net_name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [eco_slew $driver] > $eco_data_slew_limit - $eco_data_slew_window} {
    puts "ECO: $net_name left alone: its driver is slow or not a cell"
    continue
  }
  set far {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[eco_slew $pin] > $eco_data_slew_limit - $eco_data_slew_window} {
      lappend far [get_full_name $pin]
    }
  }
  lappend edits [list data $net_name $far]
}

# Clock nets
foreach net_name $clock_nets {
  set net [get_nets -quiet $net_name]
  if {![llength $net]} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [eco_slew $driver] > $clock_slew_target / 2} {
    continue
  }
  set far {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[eco_slew $pin] > $clock_slew_target} {
      lappend far [get_full_name $pin]
    }
  }
  if {[llength $far]} {
    lappend edits [list clock $net_name $far]
  }
}

foreach edit $edits {
  lassign $edit kind net_name far
  puts [format "ECO: %s net %s, %d far loads, worst %.1f ps" $kind $net_name [llength $far] \
          [tcl::mathfunc::max {*}[lmap pin $far {eco_slew [get_pins $pin]}]]]
}

if {![llength $edits]} {
  # The routed database goes on as it was saved: the extraction above has
  # dropped the router's patch wires from the one in memory.
  puts "ECO: nothing to mend"
  file copy -force $build_dir/5_2_route.odb $build_dir/5_3_eco.odb
  exit
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

global_route -start_incremental

set new_insts {}
set touched {}
set count 0
foreach edit $edits {
  lassign $edit kind net_name far
  set cells [lsort -unique [lmap pin $far {get_full_name [get_cells -of_objects [get_pins $pin]]}]]
  lassign [eco_centre $cells] x y
  if {$kind eq "clock"} {
    set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
    lassign [eco_centre [list [get_full_name [get_cells -of_objects $driver]]]] dx dy
    set x [expr {($x + $dx) / 2}]
    set y [expr {($y + $dy) / 2}]
    set master $eco_clock_buffer
  } else {
    set master $eco_data_buffer
  }
  set name eco_[incr count]
  insert_buffer -buffer_cell $master -net $net_name \
    -load_pins   [lmap pin $far {get_pins $pin}] \
    -location    [list $x $y] \
    -buffer_name ${name}_buffer \
    -net_name    ${name}_net
  # The buffer is read back from a load's new net, since insert_buffer
  # appends a number to the names it is given.
  set out [[sta::sta_to_db_pin [get_pins [lindex $far 0]]] getNet]
  set buffer ""
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || [[$buffer getMaster] getName] ne $master} {
    error "ECO: no new $master drives [lindex $far 0]"
  }
  $buffer rename ${name}_buffer
  lappend new_insts ${name}_buffer
  lappend touched [sta::sta_to_db_net [get_nets $net_name]] $out
  if {$kind eq "clock"} {
    $out setSigType CLOCK
  }
  puts [format "ECO: %s_buffer (%s) at %.1f %.1f on %s" $name $master $x $y $net_name]
}

# Only the new buffers move: every other cell is locked around legalization.
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts [$inst getName]] >= 0} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

lassign [route_eco_detail 5_3_eco] route_mode violations route_minutes

set file [open $build_dir/reports/5_3_eco.figures w]
puts $file [format "%-22s %d" router_violations $violations]
puts $file [format "%-22s %s" route_mode $route_mode]
puts $file [format "%-22s %.1f" route_minutes $route_minutes]
puts $file [format "%-22s %d" eco_buffers [llength $new_insts]]
close $file
puts [format "%-22s %d" router_violations $violations]
save_stage 5_3_eco
