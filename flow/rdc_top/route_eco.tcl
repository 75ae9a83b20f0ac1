# ============================================================================
# route_eco.tcl : top repeaters added on the routed database
# ============================================================================
#
# The top's variant of flow/common/route_eco.tcl. The routed top's sign-off
# run found data transitions over 150 ps on a few nets across the lane row
# whose driver is itself slow (place17891/Y at 163.5 ps into lane 7's
# beat_img[23], runs/run18), and on a lane output whose driver is the lane.
# The common stage leaves a slow driver alone. Here such a net, and any net
# whose far loads are fewer than two, gets its buffer half-way between the
# driver and the far loads, so that each half of the wire is short; a fast
# driver with a group of far loads gets it at their centre as before.
# A clock net whose far register clock pins pass the clock target behind a
# slow buffer gets a clone of that buffer for them (below).
#
# Port registers: run 20's sign-off read the merge links' output registers
# and an image port register 67 to 73 ps after the registers' mean clock
# arrival at SS, and five port registers 48 to 55 ps before it (47.05 ps in
# the limits). The late ones hang behind up to 14 balancing buffers of the
# tree stage, and a threshold swap of one of them moves a register by 1 to
# 3 ps. Here each port register later than port_move_limit after the mean
# is hung higher on its own clock chain, at the first net whose arrival
# puts it no later than port_move_goal after the mean, below the same clock
# gate: its clock pin moves where it lies within reach of the net's driver
# (port_move_reach for a driver of strength 4 or more, port_move_weak_reach
# for a weaker one), else its own clock buffer's input, so that a long wire
# keeps its buffer. Buffers left driving nothing are removed. A port
# register earlier than port_early_limit before the mean gets a balancing
# buffer of its own, unless a data input reaches it. Arrivals and the mean
# are read as the SDC's port budgets read them (ports.tcl).

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/eco_route.tcl
source [file dirname [info script]]/../common/parasitics.tcl
source [file dirname [info script]]/../common/reports.tcl
source [file dirname [info script]]/closing.tcl
source [file dirname [info script]]/ports.tcl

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
if {![info exists port_move_limit]} {
  set port_move_limit 40.0
}
if {![info exists port_move_goal]} {
  set port_move_goal 20.0
}
if {![info exists port_move_reach]} {
  set port_move_reach 100.0
}
if {![info exists port_move_weak_reach]} {
  set port_move_weak_reach 20.0
}
# A port register earlier than this before the mean gets a balancing
# buffer of its own ahead of its clock pin (about 19 ps at SS)
if {![info exists port_early_limit]} {
  set port_early_limit 45.0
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

# Location of a driving pin, in um: its cell's centre, or for a lane's
# output the pin's own shape
proc eco_pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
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
  if {[llength $driver] != 1} {
    puts "ECO: $net_name left alone: it has no single driving pin"
    continue
  }
  set far {}
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[eco_slew $pin] > $eco_data_slew_limit - $eco_data_slew_window} {
      lappend far [get_full_name $pin]
    }
    set worst [expr {max($worst, [eco_slew $pin])}]
  }
  # A driver with a faster threshold twin is left to the final stage's
  # swap (flow/rdc_top/eco.tcl), which needs no new wire: a buffer here
  # costs a route of the whole top (run 35: one net at 153.4 ps, driven by
  # a BUFx24 in LVT, would have sent 54,770 nets to the router again).
  set master [get_property [get_cells -of_objects $driver] ref_name]
  if {[regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin] && [llength [get_lib_cells -quiet */$twin]]} {
    puts [format "ECO: data net %s at %.1f ps left to the final stage's swap of %s to %s" \
            $net_name $worst $master $twin]
    continue
  }
  if {[eco_slew $driver] > $eco_data_slew_limit - $eco_data_slew_window || [llength $far] < 2} {
    lappend edits [list split $net_name $far]
  } else {
    lappend edits [list data $net_name $far]
  }
}

# Clock nets. A net whose far loads pass the target gets a buffer at their
# centre, fed from the net. Where the driver's own edge is slow as well, a
# buffer behind it would add its delay to a slow edge; a buffer driver then
# gets a clone of itself at the far loads' centre, fed from its own input,
# which takes the far loads with half of the wire. Run 40's sign-off read
# 62.6 ps at TT on the far end of clknet_leaf_7_clk_core_regs (67 sinks over
# 25 um, its BUFx16f at 31.6 ps, 69.4 ps at SS), which a faster threshold of
# the driver left at 60.7 ps.
foreach net_name $clock_nets {
  set net [get_nets -quiet $net_name]
  if {![llength $net]} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set far {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[eco_slew $pin] > $clock_slew_target} {
      lappend far [get_full_name $pin]
    }
  }
  if {![llength $far]} {
    continue
  }
  if {[eco_slew $driver] <= $clock_slew_target / 2} {
    lappend edits [list clock $net_name $far]
    continue
  }
  # A clone takes a group of register clock pins; a lane's feed, which
  # the tree stage matched to the lane's insertion, and a single far load
  # are left to the tree.
  set driver_cell [get_cells -of_objects $driver]
  set macro_loads [llength [lsearch -all -inline -not [lmap pin $far {
    get_property [get_cells -of_objects [get_pins $pin]] is_macro}] 0]]
  if {[llength $far] >= 2 && !$macro_loads
      && [regexp {^BUF} [get_property $driver_cell ref_name]]
      && [llength [get_pins -quiet [get_full_name $driver_cell]/A]]
      && [llength [get_nets -quiet -of_objects [get_pins [get_full_name $driver_cell]/A]]]} {
    lappend edits [list clone $net_name $far]
  } else {
    puts [format "ECO: clock net %s left alone: %d far loads behind a slow driver" $net_name [llength $far]]
  }
}

# Port registers: each late one is hung higher on its own clock chain.
# Arrivals are the latest over the loaded corners (SS).
proc pin_ps {pin} {
  return [port_ps [get_property $pin arrival_max_rise]]
}

# The net above a clock cell's input (A or CLK), or "" at a gate, a port or
# a cell of another kind
proc chain_input {inst_name} {
  set master [get_name [get_lib_cells -of_objects [get_cells $inst_name]]]
  if {![regexp {^BUF} $master]} {
    return ""
  }
  set pin [get_pins -quiet $inst_name/A]
  if {![llength $pin]} {
    return ""
  }
  return [get_nets -of_objects $pin]
}

# Drive strength of a buffer, from its name (BUFx12f: 12)
proc chain_strength {inst_name} {
  set master [get_name [get_lib_cells -of_objects [get_cells $inst_name]]]
  if {[regexp {^BUFx(\d+)} $master -> strength]} {
    return $strength
  }
  return 0
}

set port_flops [top_port_registers]
set port_mean  [top_port_mean $port_flops]
set port_moves [dict create]
set port_latest [top_port_latest $port_flops]
puts [format "ECO port registers: %d, mean clock arrival %.1f ps, latest %.1f ps after it" \
        [llength $port_flops] $port_mean $port_latest]
foreach flop $port_flops {
  set arrival [top_arrival $flop]
  if {$arrival - $port_mean <= $port_move_limit} {
    continue
  }
  set net    [get_nets -of_objects [get_pins $flop/CLK]]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    puts "ECO port register $flop left alone: its clock net has no driving cell"
    continue
  }
  # The part of the arrival below the net that a pin leaves stays about the
  # same: the register's clock pin moves where it lies within reach of the
  # new net's driver, else its own clock buffer's input, so that a long
  # wire keeps its buffer.
  set driver_cell [get_full_name [get_cells -of_objects $driver]]
  set movers [list [list $flop/CLK [expr {$arrival - [pin_ps $driver]}] [eco_centre [list $flop]]]]
  if {[chain_input $driver_cell] ne ""} {
    lappend movers [list $driver_cell/A [expr {$arrival - [pin_ps [get_pins $driver_cell/A]]}] \
                      [eco_centre [list $driver_cell]]]
  }
  set chosen ""
  set cell $driver_cell
  while {$chosen eq ""} {
    set above [chain_input $cell]
    if {$above eq ""} {
      break
    }
    set above_driver [lindex [get_pins -quiet -of_objects $above -filter "direction == output"] 0]
    if {$above_driver eq "" || [catch {get_cells -of_objects $above_driver} above_cell] || ![llength $above_cell]} {
      break
    }
    set above_cell [get_full_name $above_cell]
    lassign [eco_centre [list $above_cell]] dx dy
    foreach mover $movers {
      lassign $mover pin below location
      lassign $location mx my
      # A buffer's input cannot move onto the net that it already sits on
      if {[get_full_name [get_nets -of_objects [get_pins $pin]]] eq [get_full_name $above]} {
        continue
      }
      set estimate [expr {[pin_ps $above_driver] + $below}]
      set distance [expr {abs($dx - $mx) + abs($dy - $my)}]
      set reach [expr {[chain_strength $above_cell] >= 4 ? $port_move_reach : $port_move_weak_reach}]
      if {[info exists ::port_move_verbose]} {
        puts [format "  %s onto %s: %.1f um (reach %.1f), about %.1f ps" $pin [get_full_name $above] \
                $distance $reach [expr {$estimate - $port_mean}]]
      }
      if {$distance <= $reach && $estimate - $port_mean <= $port_move_goal} {
        set chosen [list $pin [get_full_name $above] $estimate]
        break
      }
    }
    set cell $above_cell
  }
  if {$chosen eq ""} {
    puts [format "ECO port register %s left alone at %.1f ps after the mean: no net above it within reach" \
            $flop [expr {$arrival - $port_mean}]]
    continue
  }
  lassign $chosen pin above estimate
  if {[dict exists $port_moves $pin]} {
    continue
  }
  puts [format "ECO port register %s: %.1f ps after the mean on %s; %s about %.1f ps on %s" \
          $flop [expr {$arrival - $port_mean}] [get_full_name $net] $pin [expr {$estimate - $port_mean}] $above]
  dict set port_moves $pin $above
}


# A register that a data input reaches keeps its clock: a later clock there
# costs hold against the input's budget, which the final ECO's swaps cannot
# buy back once its data cells are RVT (run 21: u_ingress/_50_ from ref_sos
# missed hold at FF by 7.8 ps behind its balancing buffer, while sign-off
# read it 11.0 ps before the mean at SS).
set input_flops [top_input_registers]
set port_early {}
foreach flop $port_flops {
  set arrival [top_arrival $flop]
  if {$port_mean - $arrival > $port_early_limit && [dict exists $input_flops $flop]} {
    puts [format "ECO port register %s: %.1f ps before the mean, left alone: a data input reaches it" \
            $flop [expr {$port_mean - $arrival}]]
  } elseif {$port_mean - $arrival > $port_early_limit} {
    puts [format "ECO port register %s: %.1f ps before the mean, delayed by a %s" \
            $flop [expr {$port_mean - $arrival}] $skew_buffer]
    lappend port_early $flop
  }
}

foreach edit $edits {
  lassign $edit kind net_name far
  puts [format "ECO: %s net %s, %d far loads, worst %.1f ps" $kind $net_name [llength $far] \
          [tcl::mathfunc::max {*}[lmap pin $far {eco_slew [get_pins $pin]}]]]
}

# ECO_DECIDE_ONLY=1 ends the session here, with the decisions printed and
# nothing edited or saved (a reading of a routed database)
if {[info exists ::env(ECO_DECIDE_ONLY)] && $::env(ECO_DECIDE_ONLY)} {
  puts "ECO: decisions only, nothing edited"
  exit
}

if {![llength $edits] && ![dict size $port_moves] && ![llength $port_early]} {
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
  if {$kind eq "clone"} {
    # A copy of the driver at the far loads' centre, on the driver's input
    set driver_cell [get_cells -of_objects [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]]
    set master [get_property $driver_cell ref_name]
    set input  [sta::sta_to_db_net [get_nets -of_objects [get_pins [get_full_name $driver_cell]/A]]]
    set name eco_[incr count]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $out
    foreach pin $far {
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      $iterm disconnect
      $iterm connect $out
    }
    lappend new_insts ${name}_buffer
    lappend touched $input [sta::sta_to_db_net [get_nets $net_name]] $out
    puts [format "ECO: %s_buffer (%s) at %.1f %.1f, a clone of %s, takes %d loads of %s" \
            $name $master $x $y [get_full_name $driver_cell] [llength $far] $net_name]
    continue
  }
  if {$kind in {clock split}} {
    set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
    lassign [eco_pin_location $driver] dx dy
    set x [expr {($x + $dx) / 2}]
    set y [expr {($y + $dy) / 2}]
    set master [expr {$kind eq "clock" ? $eco_clock_buffer : $eco_data_buffer}]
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

# Early port registers: a balancing buffer beside each, ahead of its clock
foreach flop $port_early {
  set iterm [sta::sta_to_db_pin [get_pins $flop/CLK]]
  set net [$iterm getNet]
  lassign [eco_centre [list $flop]] x y
  set name port_[incr count]
  insert_buffer -buffer_cell $skew_buffer -net [get_full_name [get_nets -of_objects [get_pins $flop/CLK]]] \
    -load_pins   [get_pins $flop/CLK] \
    -location    [list $x $y] \
    -buffer_name ${name}_buffer \
    -net_name    ${name}_net
  set out [$iterm getNet]
  set buffer ""
  foreach other [$out getITerms] {
    if {[$other isOutputSignal]} {
      set buffer [$other getInst]
    }
  }
  if {$buffer eq "" || [[$buffer getMaster] getName] ne $skew_buffer} {
    error "ECO: no new $skew_buffer drives $flop/CLK"
  }
  $buffer rename ${name}_buffer
  $out setSigType CLOCK
  lappend new_insts ${name}_buffer
  lappend touched $net $out
  puts [format "ECO: %s_buffer (%s) at %.1f %.1f ahead of %s/CLK" $name $skew_buffer $x $y $flop]
}

# Port registers onto the nets chosen above; a buffer left driving nothing
# goes, and the buffers above it that then drive nothing.
set emptied {}
dict for {pin above} $port_moves {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set old [$iterm getNet]
  lappend touched $old [sta::sta_to_db_net [get_nets $above]]
  $iterm disconnect
  $iterm connect [sta::sta_to_db_net [get_nets $above]]
  lappend emptied $old
}
set removed 0
while {[llength $emptied]} {
  set net [lindex $emptied 0]
  set emptied [lrange $emptied 1 end]
  if {[catch {$net getITerms} iterms] || [llength $iterms] != 1} {
    continue
  }
  set driver [[lindex $iterms 0] getInst]
  if {![regexp {^BUF} [[$driver getMaster] getName]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  puts "ECO: [$driver getName] drives nothing and is removed"
  set touched [lsearch -all -inline -not -exact $touched $net]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend emptied $input
  }
}
puts "ECO: [dict size $port_moves] port registers moved, $removed buffers removed"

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
puts $file [format "%-22s %d" port_moves [dict size $port_moves]]
puts $file [format "%-22s %d" port_delays [llength $port_early]]
close $file
puts [format "%-22s %d" router_violations $violations]
save_stage 5_3_eco
