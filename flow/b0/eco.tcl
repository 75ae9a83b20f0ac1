# ============================================================================
# eco.tcl : B0 hold and transition ECO on a routed A0 database
# ============================================================================

source [file dirname [info script]]/../$::env(DESIGN_NAME)/setup.tcl
source [file dirname [info script]]/../common/reports.tcl
source [file dirname [info script]]/../common/parasitics.tcl
source [file dirname [info script]]/../common/eco_route.tcl
source [file dirname [info script]]/route_touched.tcl
source [file dirname [info script]]/$design_name.tcl

# The edits (B0_STEP edit), the detailed route with the routed extraction
# (route) and the swaps with the figures (final) run in sessions of their
# own. No session saves a database that it has extracted: the extraction
# drops the router's patch wires from the database in memory. The lane's detailed
# route of every net reached 19 GB at 6 threads inside the edit session,
# whose timer and parasitics it had to keep (run 26).
set step   $::env(B0_STEP)
set a0_db  $::env(B0_FROM)
set physical_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                    TAPCELL_ASAP7_75t_L}
set physical_cells [lsort -unique [concat $physical_cells $b0_fillers]]
set ::clock_tree_built 1
file mkdir $build_dir/reports
# The ECO's own figures; the final session's stage figures (reports.tcl)
# write 6_final.figures anew, which took the route's lines with them on
# run 34's lane.
set figures_file $build_dir/reports/6_final.b0_figures

proc figure {name value} {
  set line [format "%-26s %s" $name $value]
  puts $line
  set file [open $::figures_file a]
  puts $file $line
  close $file
}

# Path slacks come in the SDC's unit (ps); a value in seconds is scaled.
proc b0_ps {value} {
  if {$value != 0 && abs($value) < 1e-6} {
    return [expr {$value * 1e12}]
  }
  return $value
}

# Slack at a pin, in ps
proc b0_pin_slack {pin delay} {
  b0_ps [get_property [lindex [find_timing_paths -to $pin -path_delay $delay -group_path_count 1] 0] slack]
}

# Worst slack and total negative slack of one corner, in ps
proc b0_slack {corner delay} {
  set scene [sta::find_scene $corner]
  list [sta::time_sta_ui [sta::worst_slack_scene $scene $delay]] \
       [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $delay]]
}

# Endpoints under a hold slack, worst first, over every corner
proc b0_hold_endpoints {target} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $target] {
    lappend endpoints [list [get_full_name [get_property $path endpoint]] [b0_ps [get_property $path slack]]]
  }
  return $endpoints
}

# Nets over the transition limit that repair_design leaves, or that the
# routed extraction shows, get a buffer of their own (named PREFIX_N). The
# buffer's nets are returned. With halfway 1, a buffer for loads that are
# slow behind a fast driver goes half-way between the driver and their
# centre, so that the wire ahead of it is cut as well: placed at their
# centre, the buffer's own input sits at the slow end of that wire.
proc b0_slew_buffers {prefix {halfway 0}} {
  set block [ord::get_db_block]
  set added {}
  # repair_design leaves nets whose driver it may not size: scan flops and tie
  # cells are barred from repair, and a port net can end just over the limit.
  # Such a net gets a buffer of its own, beside a driver that is itself over
  # the limit, to take its whole load, or else at the centre of the loads over
  # it. The violators are read from the timer's own report.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  tee -variable slew_report {report_check_types -max_slew -violators}

  set slow_drivers {}
  set slow_nets [dict create]
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      if {[get_property $pin is_clock]} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        lappend slow_drivers [get_full_name $pin]
        continue
      }
      set net [get_full_name [get_nets -of_objects $pin]]
      set place [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    } else {
      set term [$block findBTerm $name]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        puts "B0 transition: $name is neither a pin nor a port with a net"
        continue
      }
      set pin [get_ports $name]
      set net [[$term getNet] getName]
      set box [$term getBBox]
      set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    dict lappend slow_nets $net [list $pin $place]
  }

  set count 0
  dict for {net_name far} $slow_nets {
    set net    [get_nets $net_name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "B0 transition: $net_name left, its driver is not one cell pin"
      continue
    }
    if {[get_full_name $driver] in $slow_drivers} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      foreach term [[sta::sta_to_db_net $net] getBTerms] {
        lappend loads [get_ports [$term getName]]
      }
      set where [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation]
    } else {
      set loads [lmap load $far {lindex $load 0}]
      set x 0.0
      set y 0.0
      foreach load $far {
        set x [expr {$x + [lindex $load 1 0]}]
        set y [expr {$y + [lindex $load 1 1]}]
      }
      set where [list [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]]
      if {$halfway} {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] dx dy
        set where [list [expr {([lindex $where 0] + $dx) / 2.0}] [expr {([lindex $where 1] + $dy) / 2.0}]]
      }
    }
    set location [lmap value $where {expr {double($value) / $dbu}}]
    set name ${prefix}_[incr count]
    if {[catch {insert_buffer -buffer_cell [expr {[llength $loads] > $::slew_buffer_big_loads ? $::slew_buffer_big : $::slew_buffer}] -net $net_name -load_pins $loads \
                  -location $location -buffer_name $name -net_name ${name}_net} message]} {
      puts "B0 transition: $net_name left, $message"
      continue
    }
    lappend added $name
    puts [format "B0 transition: %s, %d loads, %s %s at %.1f %.1f" $net_name [llength $loads] \
            [expr {[llength $loads] > $::slew_buffer_big_loads ? $::slew_buffer_big : $::slew_buffer}] \
            $name {*}$location]
  }

  return $added
}

if {$step eq "edit"} {
  # --------------------------------------------------------------------------
  # A0 database and its extraction
  # --------------------------------------------------------------------------

  file delete $figures_file $build_dir/reports/6_final.mend
  read_db $a0_db
  read_sdc $flow_sdc
  set_parasitics
  set_routing
  set_dont_use $dont_use_cells
  # A0's own extraction of its final database, read rather than made here:
  # an extraction drops the router's patch wires from the database in
  # memory, which the edits would then save for the route to keep.
  foreach corner $corners {
    file copy -force [file dirname $a0_db]/6_final_$corner.spef $build_dir/b0_start_$corner.spef
  }
  read_corner_parasitics b0_start
  set block [ord::get_db_block]

  # Every net that an edit touches is estimated again from placement. With
  # no estimate source, a net whose far load went to a new buffer kept its
  # A0 extraction (u_register/_00065_ kept 5.3 fF of wire for 0.4), so hold
  # repair read the scan hop on it 12 ps slower than it is, and the routed
  # B0 lane missed hold by 4.7 ps on such hops. Untouched nets keep the
  # extraction: the repairs estimate only the nets they change (a probe's
  # hold repair left a 14.5 fF net of A0 as it was).
  est::set_parasitics_src placement

  foreach corner $corners {
    foreach delay {max min} {
      lassign [b0_slack $corner $delay] worst total
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      figure ${check}_worst_${corner}_a0_ps [format %.1f $worst]
      figure ${check}_tns_${corner}_a0_ps [format %.1f $total]
      set worst_before($check,$corner) $worst
    }
  }
  figure slew_pins_a0 [sta::max_slew_violation_count]
  figure hold_endpoints_a0 [llength [b0_hold_endpoints 0]]

  # --------------------------------------------------------------------------
  # Cells before the edits
  # --------------------------------------------------------------------------

  remove_fillers

  # Standard cells as the stage figures count them, with master and place
  proc b0_cells {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
        continue
      }
      dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
  }

  set a0_cells [b0_cells]
  set cell_limit [expr {int(floor($disturbance_pct / 100.0 * [dict size $a0_cells]))}]
  figure cells_a0 [dict size $a0_cells]
  figure disturbance_limit $cell_limit

  global_route -start_incremental

  # --------------------------------------------------------------------------
  # Transition
  # --------------------------------------------------------------------------

  # repair_design reads the routed extraction and warns with EST-0027 that it
  # estimates new wires. Clock nets are left to the frozen tree.
  repair_design -slew_margin $slew_margin
  figure slew_pins_after_repair [sta::max_slew_violation_count]

  # repair_design leaves nets whose driver it may not size (b0_slew_buffers)
  b0_slew_buffers slew_b0
  figure slew_pins_after_buffers [sta::max_slew_violation_count]
  report_check_types -max_slew -violators

  # --------------------------------------------------------------------------
  # Hold
  # --------------------------------------------------------------------------

  # The kit's delay cells are freed for hold alone, where their area per
  # picosecond of delay is lower than a buffer's.
  unset_dont_use $hold_cells
  repair_timing -hold \
    -hold_margin        $hold_margin \
    -setup_margin       $setup_margin \
    -max_buffer_percent $hold_buffer_pct
  figure hold_endpoints_after_repair [llength [b0_hold_endpoints $hold_margin]]

  # Endpoints that repair_timing leaves get a delay cell of their own, kept
  # only if the endpoint gains and its setup stays above the margin.
  set count 0
  foreach pass {1 2 3} {
    set added 0
    foreach endpoint [b0_hold_endpoints $hold_margin] {
      lassign $endpoint pin_name slack
      set pin [get_pins -quiet $pin_name]
      if {![llength $pin]} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      set setup [b0_pin_slack $pin max]
      if {![llength $net] || $setup < $setup_margin + $delay_cell_ps} {
        puts [format "B0 hold: %s at %.1f ps left, setup %.1f ps" $pin_name $slack $setup]
        continue
      }
      set name hold_b0_[incr count]
      insert_buffer -buffer_cell $delay_cell -net [get_full_name $net] -load_pins $pin \
        -buffer_name $name -net_name ${name}_net
      set gained      [b0_pin_slack $pin min]
      set setup_after [b0_pin_slack $pin max]
      set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
      if {$gained <= $slack || $setup_after < $setup_margin} {
        remove_buffers [get_full_name $buffer]
        puts [format "B0 hold: %s at %.1f ps, %s gave %.1f ps and setup %.1f ps: removed" \
                $pin_name $slack $delay_cell $gained $setup_after]
      } else {
        incr added
        puts [format "B0 hold: %s at %.1f ps, %s as %s: %.1f ps" $pin_name $slack $delay_cell \
                [get_full_name $buffer] $gained]
      }
    }
    if {$added == 0} {
      break
    }
  }
  set_dont_use $hold_cells

  # --------------------------------------------------------------------------
  # Setup
  # --------------------------------------------------------------------------

  # Setup that the edits gave up is bought back by sizing alone.
  set given_up 0
  foreach corner $corners {
    if {[lindex [b0_slack $corner max] 0] < min($worst_before(setup,$corner), 0.0)} {
      set given_up 1
    }
  }
  if {$given_up} {
    repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_pin_swap \
      -skip_buffer_removal
  }

  foreach corner $corners {
    foreach delay {max min} {
      lassign [b0_slack $corner $delay] worst total
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      puts [format "B0 edits: %s at %s %.1f ps, %.1f ps total" $check $corner $worst $total]
    }
  }

  # --------------------------------------------------------------------------
  # Disturbance
  # --------------------------------------------------------------------------

  # Only new and resized cells move: every other cell is locked while they
  # are legalized.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $a0_cells $name] || [lindex [dict get $a0_cells $name] 0] ne [[$inst getMaster] getName]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set blockages [eco_tree_blockages [expr {2 * [[lindex [$block getRows] 0] getSpacing]}]]
  detailed_placement
  eco_drop_blockages $blockages
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set b0_cells_now [b0_cells]
  set added   {}
  set resized {}
  set moved   {}
  set removed {}
  dict for {name now} $b0_cells_now {
    if {![dict exists $a0_cells $name]} {
      lappend added $name
      continue
    }
    set before [dict get $a0_cells $name]
    if {[lindex $before 0] ne [lindex $now 0]} {
      lappend resized $name
    } elseif {[lrange $before 1 end] ne [lrange $now 1 end]} {
      lappend moved $name
    }
  }
  dict for {name before} $a0_cells {
    if {![dict exists $b0_cells_now $name]} {
      lappend removed $name
    }
  }
  set disturbed [expr {[llength $added] + [llength $resized] + [llength $moved] + [llength $removed]}]
  figure cells_added   [llength $added]
  figure cells_resized [llength $resized]
  figure cells_moved   [llength $moved]
  figure cells_removed [llength $removed]
  figure cells_disturbed $disturbed
  set file [open $build_dir/reports/6_final.disturbed w]
  foreach {kind names} [list added $added resized $resized moved $moved removed $removed] {
    foreach name $names {
      puts $file "$kind $name"
    }
  }
  close $file
  if {$disturbed > $cell_limit} {
    error [format "B0 disturbs %d standard cells, over %d (%.0f%% of %d)" \
             $disturbed $cell_limit $disturbance_pct [dict size $a0_cells]]
  }

  # --------------------------------------------------------------------------
  # Incremental global route
  # --------------------------------------------------------------------------

  # Nets of new, resized and moved cells lose their wires. A threshold twin
  # has the same outline and pins, so its nets keep theirs.
  proc b0_twin {before after} {
    regsub {_ASAP7_75t_(R|L|SL)$} $before "" base_before
    regsub {_ASAP7_75t_(R|L|SL)$} $after "" base_after
    expr {$base_before eq $base_after}
  }

  set touched [dict create]
  foreach name [concat $added $resized $moved] {
    if {$name in $resized
        && [b0_twin [lindex [dict get $a0_cells $name] 0] [lindex [dict get $b0_cells_now $name] 0]]} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  figure nets_rerouted [dict size $touched]
  global_route -end_incremental
  save_stage 6_1_edits
  exit
}

if {$step eq "route"} {
  # --------------------------------------------------------------------------
  # Detailed route
  # --------------------------------------------------------------------------

  # Round 2 routes the mend of the final session (below) on 6_2_mend
  set round [expr {[info exists ::env(B0_ROUND)] ? $::env(B0_ROUND) : 1}]
  set suffix [expr {$round > 1 ? "_mend" : ""}]
  # A session with B0_CONTINUE carries on the touched route from the
  # database and round number that the last session wrote (route_touched.tcl)
  set next_file $build_dir/reports/6_final.route_next
  set carried {1 0 0}
  if {[info exists ::env(B0_CONTINUE)] && $::env(B0_CONTINUE)} {
    set file [open $next_file]
    set carried [string trim [read $file]]
    close $file
    if {[llength $carried] != 3 || ![string is integer -strict [lindex $carried 0]]} {
      error "B0: $next_file does not give a round, a net count and minutes: $carried"
    }
    load_stage 6_1_round
  } else {
    file delete -force $next_file
    load_stage [expr {$round > 1 ? "6_2_mend" : "6_1_edits"}]
  }
  set block [ord::get_db_block]

  # The detailed route takes every signal net from its guides, which the edit
  # session's incremental global route left in the database.
  # A routed net may have none: the route of round 1 clears the guides of
  # the nets it holds, and gives a net that it routes again guides from its
  # own wire (route_touched.tcl).
  set unguided 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1
        && ![llength [$net getGuides]]} {
      incr unguided
    }
  }
  if {$unguided} {
    error "B0: $unguided nets of the edited database have no route guides"
  }

  # The route takes only the nets that the edits touched and those with
  # wires on M1 or M2 over an ECO cell, with every other net held as it was
  # (touched, route_touched.tcl), or every signal net again from its guides
  # (whole), as A0's routed ECO stage does; on the lane the whole route gave
  # up 22.3 ps of setup at SS (run 34). B0_ROUTE_MODE selects it.
  set route_mode [expr {[info exists ::env(B0_ROUTE_MODE)] ? $::env(B0_ROUTE_MODE) : "touched"}]
  if {$route_mode eq "touched"} {
    set eco_cells {}
    set file [open $build_dir/reports/[expr {$round > 1 ? "6_final.mend" : "6_final.disturbed"}]]
    foreach line [split [read $file] "\n"] {
      set space [string first " " $line]
      if {[string range $line 0 [expr {$space - 1}]] in {added resized moved}} {
        lappend eco_cells [string range $line [expr {$space + 1}] end]
      }
    }
    close $file
    lassign [route_eco_touched 6_final $eco_cells {*}$carried] route_mode violations route_minutes
    if {$route_mode eq "next"} {
      exit
    }
  } else {
    lassign [route_eco_detail 6_final] route_mode violations route_minutes
  }
  figure route_mode$suffix $route_mode
  figure route_minutes$suffix [format %.1f $route_minutes]
  figure router_violations$suffix $violations
  # The routed database, before fill, so that a later step can start here
  write_db $build_dir/6_1_routed$suffix.odb

  # --------------------------------------------------------------------------
  # Fill and final database
  # --------------------------------------------------------------------------

  filler_placement $b0_fillers
  check_placement -verbose
  global_connect
  rename_net_named_insts
  rename_port_named_nets

  write_db  $build_dir/6_final.odb
  write_def $build_dir/6_final.def
  write_verilog -remove_cells $physical_cells $build_dir/6_final.v

  # Extracted here, once the database and the DEF are written: the
  # extraction drops the router's patch wires from the database in memory,
  # and the final session's swaps, which move no wire, are saved over the
  # written database from a fresh read of it. Run 40a's whole route of the
  # lane, extracted in the final session and saved from there, read at
  # sign-off 13,112 Min Area markers on M2, corner spacing markers on M2 to
  # M6, 12,453 V1 enclosure markers and 12 wire ends missing from the GDS;
  # the same route filled and written with no extraction read DRC and LVS
  # clean and one corner spacing marker.
  extract_corner_parasitics 6_final 0
  exit
}

# ----------------------------------------------------------------------------
# Parasitics of the route session's extraction
# ----------------------------------------------------------------------------

load_stage 6_final
set block [ord::get_db_block]
# B0 keeps A0's scan chains; the own scan check reads them beside B0's netlist
file copy -force [file dirname $a0_db]/scan_chains.txt $build_dir/scan_chains.txt
read_corner_parasitics 6_final
file copy -force $build_dir/6_final_[lindex $corners 0].spef $build_dir/6_final.spef

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------

# Setup and hold on the routed extraction, by swaps that need no route
# (swaps.tcl). Each swapped cell of A0 counts as resized in the disturbance.
source [file dirname [info script]]/swaps.tcl
set round  [expr {[info exists ::env(B0_ROUND)] ? $::env(B0_ROUND) : 1}]
set suffix [expr {$round > 1 ? "_mend" : ""}]
set swapped [b0_threshold_swaps $corners [lindex $corners 0] $b0_setup_target $b0_hold_target]
figure cells_swapped_routed$suffix $swapped

# Every cell that B0 added, resized or moved, as the disturbance file lists
# it, once each; the file also takes the swaps and the mend's buffers
proc b0_disturbed_names {} {
  set file [open $::build_dir/reports/6_final.disturbed]
  set names {}
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 2} {
      lappend names [lindex $line 1]
    }
  }
  close $file
  return [lsort -unique $names]
}

proc b0_disturbance_limit {} {
  set file [open $::figures_file]
  set text [read $file]
  close $file
  return [lindex [regexp -inline -line {^disturbance_limit\s+(\d+)$} $text] 1]
}

if {$swapped > 0} {
  set listed [b0_disturbed_names]
  set file [open $build_dir/reports/6_final.disturbed a]
  dict for {name master} $::b0_swaps {
    if {$name ni $listed} {
      puts $file "resized $name"
    }
  }
  close $file
  write_db  $build_dir/6_final.odb
  write_def $build_dir/6_final.def
  write_verilog -remove_cells $physical_cells $build_dir/6_final.v
}
set disturbed [llength [b0_disturbed_names]]
figure cells_disturbed_final$suffix $disturbed
if {$disturbed > [b0_disturbance_limit]} {
  error "B0 disturbs $disturbed standard cells after its swaps, over [b0_disturbance_limit]"
}

# ----------------------------------------------------------------------------
# Mend
# ----------------------------------------------------------------------------

# Transition misses that the routed extraction shows and no swap mends:
# nets over the ECO cells whose M1 and M2 wires are routed again can come
# out more resistive than on A0 for the same capacitance. In the first
# final session each such net gets a buffer half-way between its driver
# and its slow loads (b0_slew_buffers), the new cells are placed with
# every other cell locked, their nets lose their wires and are routed
# again in a second round of the route and final sessions (B0_ROUND=2),
# which make runs when reports/6_final.mend exists.
set slew_count [sta::max_slew_violation_count]
figure slew_pins_routed$suffix $slew_count
if {$round == 1 && $slew_count > 0} {
  remove_fillers
  global_route -start_incremental
  # insert_buffer appends a number to each name, so the new cells are those
  # not present before
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  b0_slew_buffers slew_b0m 1
  set mended {}
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend mended [$inst getName]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set blockages [eco_tree_blockages [expr {2 * [[lindex [$block getRows] 0] getSpacing]}]]
  detailed_placement
  eco_drop_blockages $blockages
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set file [open $build_dir/reports/6_final.disturbed a]
  set mend [open $build_dir/reports/6_final.mend w]
  set touched [dict create]
  foreach name $mended {
    puts $file "added $name"
    puts $mend "added $name"
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  close $file
  close $mend
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  figure cells_mended [llength $mended]
  figure nets_mended [dict size $touched]
  set disturbed [llength [b0_disturbed_names]]
  if {$disturbed > [b0_disturbance_limit]} {
    error "B0 disturbs $disturbed standard cells with its mend, over [b0_disturbance_limit]"
  }
  if {[llength $mended]} {
    save_stage 6_2_mend
    exit
  }
  file delete $build_dir/reports/6_final.mend
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

stage_figures 6_final
hold_figures 6_final
foreach corner $corners {
  foreach delay {max min} {
    lassign [b0_slack $corner $delay] worst total
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    figure ${check}_worst_${corner}_b0_ps [format %.1f $worst]
    figure ${check}_tns_${corner}_b0_ps [format %.1f $total]
  }
}
figure slew_pins_b0 [sta::max_slew_violation_count]
figure hold_endpoints_b0 [llength [b0_hold_endpoints 0]]

# Hold buffers, the A0 flow's and B0's, against the cell area
set hold_area 0.0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [lindex [split [$inst getName] /] end]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
figure hold_area_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]]

stage_paths 6_final
report_clock_skew > $build_dir/reports/6_final.skew

# Each mode's slack, one session a mode as sign-off reads them, on A0's
# database and on B0's
set sessions {}
foreach mode {func shift} {
  foreach {revision db spef} [list a0 $a0_db b0_start b0 $build_dir/6_final.odb 6_final] {
    lappend sessions [open "|env B0_MODE=$mode B0_REVISION=$revision B0_DB=$db B0_SPEF=$spef \
      [info nameofexecutable] -no_init -no_splash -threads 1 -exit \
      [file dirname [info script]]/mode_figures.tcl 2>@1"]
  }
}
foreach session $sessions {
  set text [read $session]
  if {[catch {close $session} message]} {
    puts $text
    error "a mode figures session failed: $message"
  }
  foreach line [split $text "\n"] {
    if {[regexp {^B0 figure (\S+) (\S+)$} $line -> name value]} {
      figure $name $value
    }
  }
}

set file [open $figures_file]
set text [read $file]
close $file
set violations [lindex [regexp -inline -line {^router_violations\s+(\d+)$} $text] 1]
if {$violations eq "" || $violations != 0} {
  error "B0 detailed route left '$violations' violations"
}
if {$round > 1} {
  set violations [lindex [regexp -inline -line {^router_violations_mend\s+(\d+)$} $text] 1]
  if {$violations eq "" || $violations != 0} {
    error "B0 detailed route of the mend left '$violations' violations"
  }
}
