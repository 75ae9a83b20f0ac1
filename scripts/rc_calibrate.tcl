# ============================================================================
# rc_calibrate.tcl : the placement estimate's signal wire RC against the
# global route's parasitics, in a session of its own
# ============================================================================
#
# Reads a stage database (RC_STAGE), routes it globally with the block's
# settings and records every register data pin's latest arrival (SS) and
# earliest arrival (FF) on the global route's parasitics. It then estimates
# the same netlist from placement with each candidate signal wire RC and
# prints the mean and spread of the difference, over the paths that reach
# their pin late (setup side) and over all pins (hold side), and the pins
# that differ most under the block's own setting. Nothing is written back.
#
#   env DESIGN_NAME=rdc_top BUILD_DIR=... RC_STAGE=3_place ... \
#     openroad -exit scripts/rc_calibrate.tcl

source [file dirname [info script]]/../flow/$::env(DESIGN_NAME)/setup.tcl
source [file dirname [info script]]/../flow/$::env(DESIGN_NAME)/closing.tcl
if {![info exists grt_args]} {
  set grt_args {}
}
set stage $::env(RC_STAGE)
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
}
load_stage $stage
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set pins [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input && is_clock == 0"]
# Scan enables hang on their own buffer tree, which the placed stage has not
# built yet: they are left out.
set pins [lmap pin $pins {expr {[get_property $pin lib_pin_name] eq "SE" ? [continue] : $pin}}]
if {![llength $pins]} {
  error "no register data pin"
}

# {max min} arrival of each pin, in ps, under the parasitics now set
proc arrivals {pins} {
  set figures {}
  foreach pin $pins {
    set late  -1e30
    set early 1e30
    foreach edge {rise fall} {
      set value [get_property $pin arrival_max_$edge]
      if {$value ne "" && $value > $late} {
        set late $value
      }
      set value [get_property $pin arrival_min_$edge]
      if {$value ne "" && $value < $early} {
        set early $value
      }
    }
    lappend figures [list $late $early]
  }
  return $figures
}

global_route -congestion_iterations 50 {*}$grt_args
estimate_parasitics -global_routing
set reference [arrivals $pins]

# The setup side: pins whose latest arrival on the global route is in the
# upper fifth of all, where long top nets count
set lates {}
foreach figure $reference {
  if {[lindex $figure 0] > -1e29} {
    lappend lates [lindex $figure 0]
  }
}
set lates [lsort -real $lates]
set late_floor [lindex $lates [expr {int([llength $lates] * 0.8)}]]
puts [format "RC calibration on %s: %d register data pins, setup side from %.1f ps" \
        $stage [llength $pins] $late_floor]

proc compare {label pins reference late_floor {listing 0}} {
  set estimate [arrivals $pins]
  set n_late 0; set sum_late 0.0; set sq_late 0.0
  set n_early 0; set sum_early 0.0; set sq_early 0.0
  set worst {}
  foreach pin $pins ref $reference est $estimate {
    lassign $ref ref_late ref_early
    lassign $est est_late est_early
    if {$ref_late > -1e29 && $est_late > -1e29 && $ref_late >= $late_floor} {
      set d [expr {$est_late - $ref_late}]
      incr n_late; set sum_late [expr {$sum_late + $d}]; set sq_late [expr {$sq_late + $d * $d}]
      lappend worst [list $d [get_full_name $pin] max $ref_late]
    }
    if {$ref_early < 1e29 && $est_early < 1e29} {
      set d [expr {$est_early - $ref_early}]
      incr n_early; set sum_early [expr {$sum_early + $d}]; set sq_early [expr {$sq_early + $d * $d}]
      lappend worst [list $d [get_full_name $pin] min $ref_early]
    }
  }
  if {!$n_late || !$n_early} {
    error "no pin compared under $label"
  }
  set mean_late  [expr {$sum_late / $n_late}]
  set mean_early [expr {$sum_early / $n_early}]
  puts [format "RC %-34s setup side mean %+7.1f rms %6.1f ps (%d) | hold side mean %+7.1f rms %6.1f ps (%d)" \
          $label $mean_late [expr {sqrt($sq_late / $n_late)}] $n_late \
          $mean_early [expr {sqrt($sq_early / $n_early)}] $n_early]
  if {$listing} {
    set worst [lsort -real -decreasing -index 0 [lmap w $worst {list [expr {abs([lindex $w 0])}] {*}$w}]]
    foreach w [lrange $worst 0 19] {
      lassign $w abs d name delay ref
      puts [format "  %-60s %s estimate %+7.1f ps against %7.1f ps" $name $delay $d $ref]
    }
  }
}

# The platform's signal setting and single layers from its table
# (ohm/um and fF/um as the platform's setRC.tcl gives them)
set candidates {
  platform       {3.23151E-02 1.73323E-01}
  M3             {3.63251E-02 1.53955E-01}
  M4             {2.03083E-02 1.89434E-01}
  M5             {1.93005E-02 1.71593E-01}
  M6             {1.18619E-02 1.76146E-01}
  M7             {1.25311E-02 1.47030E-01}
  M4-M7_mean     {1.59505E-02 1.71051E-01}
}
foreach {label rc} $candidates {
  lassign $rc r c
  set_wire_rc -signal -resistance $r -capacitance $c
  estimate_parasitics -placement
  compare $label $pins $reference $late_floor
}

# The block's own setting, with the pins that differ most
set_parasitics
estimate_parasitics -placement
compare block_setting $pins $reference $late_floor 1
