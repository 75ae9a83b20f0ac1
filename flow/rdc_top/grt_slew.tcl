# ============================================================================
# grt_slew.tcl : repeaters for data nets that the global route makes slow
# ============================================================================
#
# Runs after the global-route stage, in a session of its own, and writes the
# stage's database and guides again. The tree stage repairs transitions on
# the placement estimate to 100 ps, and the repeaters in the strips stand up
# to 80 um apart. On the global route's parasitics four such nets between
# repeaters in the strips read 156 to 180 ps at their load against 98 to
# 107 ps on the estimate (runs/run35_top_route.rst): the router detours
# them. A buffer after the detailed route costs a whole route of the block
# (the router here cannot route an ECO's nets alone, run 34), so each data
# load over grt_slew_limit on the global route's parasitics gets a buffer
# here, before the detailed route.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/reports.tcl
source [file dirname [info script]]/closing.tcl
if {![info exists grt_args]} {
  set grt_args {}
}
if {![info exists grt_slew_limit]} {
  set grt_slew_limit 130.0
}
if {![info exists grt_slew_buffer]} {
  set grt_slew_buffer BUFx6f_ASAP7_75t_SL
}
if {![info exists grt_slew_cluster_buffer]} {
  set grt_slew_cluster_buffer BUFx12f_ASAP7_75t_SL
}
if {![info exists grt_slew_span]} {
  set grt_slew_span 30.0
}
set ::clock_tree_built 1
load_stage 5_1_grt
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

global_route -congestion_iterations 50 {*}$grt_args
estimate_parasitics -global_routing

# Data loads over the limit, from the timer's own report
proc grt_slew_loads {limit} {
  set_max_transition $limit [current_design]
  tee -variable report {report_check_types -max_slew -violators}
  set loads {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name slew]} {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
        continue
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {[$net getSigType] eq "CLOCK"} {
        continue
      }
      lappend loads [list $name $slew]
    }
  }
  return $loads
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set loads [grt_slew_loads $grt_slew_limit]
puts [format "GRT slew: %d data loads over %.1f ps on the global route's parasitics" \
        [llength $loads] $grt_slew_limit]

global_route -start_incremental
# insert_buffer legalizes each buffer, and the legalizer stops on SIGFPE
# unless it has placed once in the session.
detailed_placement

# The slow loads of each net are grouped from west to east into clusters no
# wider or taller than grt_slew_span (um). A lone load gets a buffer half-way
# from its driver, which cuts a long wire in two; a cluster of several gets
# one at its centre, so that the driver sees one pin in place of the
# cluster's wire and pins. Run 35 gave each slow load a buffer of its own,
# and left lane 7's merge-link net (29 far loads, all under the limit here)
# to read 153.4 ps once routed.
set by_net [dict create]
foreach item $loads {
  set load [sta::sta_to_db_pin [get_pins [lindex $item 0]]]
  dict lappend by_net [[$load getNet] getName] $item
}
set count 0
dict for {net_name items} $by_net {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    puts "GRT slew: $net_name has no driving cell, [llength $items] loads left"
    continue
  }
  lassign [iterm_point $driver] dx dy
  set placed {}
  foreach item $items {
    lassign [iterm_point [sta::sta_to_db_pin [get_pins [lindex $item 0]]]] lx ly
    lappend placed [list {*}$item $lx $ly]
  }
  set clusters {}
  set cluster {}
  foreach item [lsort -integer -index 2 $placed] {
    set trial [linsert $cluster end $item]
    set xs [lmap one $trial {lindex $one 2}]
    set ys [lmap one $trial {lindex $one 3}]
    if {[llength $cluster] > 0 && ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $grt_slew_span * $dbu
        || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $grt_slew_span * $dbu)} {
      lappend clusters $cluster
      set cluster [list $item]
    } else {
      set cluster $trial
    }
  }
  lappend clusters $cluster
  foreach cluster $clusters {
    set n [llength $cluster]
    set cx [expr {[tcl::mathop::+ {*}[lmap one $cluster {lindex $one 2}]] / double($n)}]
    set cy [expr {[tcl::mathop::+ {*}[lmap one $cluster {lindex $one 3}]] / double($n)}]
    if {$n == 1} {
      set x [expr {($dx + $cx) / 2.0 / $dbu}]
      set y [expr {($dy + $cy) / 2.0 / $dbu}]
      set cell $grt_slew_buffer
    } else {
      set x [expr {$cx / $dbu}]
      set y [expr {$cy / $dbu}]
      set cell $grt_slew_cluster_buffer
    }
    incr count
    insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap one $cluster {lindex $one 0}]] \
      -location [list $x $y] -buffer_name grt_slew_${count}_buffer -net_name grt_slew_${count}_net
    puts [format "GRT slew: %s, %d loads up to %.1f ps, driver %s, %s at (%.1f, %.1f)" $net_name $n \
            [tcl::mathfunc::max {*}[lmap one $cluster {lindex $one 1}]] [[$driver getInst] getName] $cell $x $y]
  }
}
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_grt.slew.rpt
estimate_parasitics -global_routing

set left [grt_slew_loads $grt_slew_limit]
puts [format "GRT slew: %d buffers inserted, %d data loads left over %.1f ps" \
        $count [llength $left] $grt_slew_limit]
foreach item $left {
  puts "GRT slew left: $item"
}
check_placement -verbose
save_stage 5_1_grt
write_guides $build_dir/5_1_grt.guide
file mkdir $build_dir/reports
set file [open $build_dir/reports/5_1_grt.slew w]
puts $file [format "%-22s %d" grt_slew_buffers $count]
puts $file [format "%-22s %d" grt_slew_left [llength $left]]
close $file
