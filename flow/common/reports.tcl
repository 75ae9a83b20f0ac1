# ============================================================================
# reports.tcl : stage figures, paths and congestion
# ============================================================================

proc stage_figures {stage} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

  set cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set flops 0
  set slvt 0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {![$master isFiller]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
      }
      if {[string match SDFH* $name]} {
        incr flops
      }
      if {[regexp {^BUFx} $name]} {
        incr buffers
      }
    }
  }
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

  set lines {}
  lappend lines [format "%-22s %s" stage $stage]
  lappend lines [format "%-22s %d" cells $cells]
  lappend lines [format "%-22s %d" flops $flops]
  lappend lines [format "%-22s %d" buffers $buffers]
  lappend lines [format "%-22s %.1f" cell_area_um2 $cell_area]
  lappend lines [format "%-22s %.1f" macro_area_um2 $macro_area]
  lappend lines [format "%-22s %.1f" core_area_um2 $core_area]
  lappend lines [format "%-22s %.1f" utilization_pct $utilization]
  lappend lines [format "%-22s %.1f" slvt_pct [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
  foreach name $::corners {
    set scene [sta::find_scene $name]
    set wns   [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns   [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    lappend lines [format "%-22s %.1f" setup_wns_${name}_ps [expr {min($wns, 0.0)}]]
    lappend lines [format "%-22s %.1f" setup_tns_${name}_ps [expr {min($tns, 0.0)}]]
    lappend lines [format "%-22s %.1f" setup_worst_${name}_ps $wns]
  }

  # The flow SDC leaves scan_en free, so its paths are timed at the core
  # clock. The same figures with scan_en held at 0 show the functional paths.
  set scan_enable [get_ports -quiet scan_en]
  if {[llength $scan_enable] > 0} {
    set_case_analysis 0 $scan_enable
    set scene [sta::find_scene [lindex $::corners 0]]
    set wns   [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns   [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    lappend lines [format "%-22s %.1f" func_wns_[lindex $::corners 0]_ps [expr {min($wns, 0.0)}]]
    lappend lines [format "%-22s %.1f" func_tns_[lindex $::corners 0]_ps [expr {min($tns, 0.0)}]]
    unset_case_analysis $scan_enable
  }

  file mkdir $::build_dir/reports
  set file [open $::build_dir/reports/$stage.figures w]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
}

proc hold_figures {stage} {
  set lines {}
  foreach name $::corners {
    set scene [sta::find_scene $name]
    set wns   [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set tns   [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    lappend lines [format "%-22s %.1f" hold_wns_${name}_ps [expr {min($wns, 0.0)}]]
    lappend lines [format "%-22s %.1f" hold_tns_${name}_ps [expr {min($tns, 0.0)}]]
    lappend lines [format "%-22s %.1f" hold_worst_${name}_ps $wns]
  }
  set file [open $::build_dir/reports/$stage.figures a]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
}

proc stage_paths {stage} {
  set scene [lindex $::corners 0]
  report_checks -path_delay max -scenes $scene -group_path_count 20 -endpoint_path_count 1 \
    -format end > $::build_dir/reports/$stage.endpoints
  report_checks -path_delay max -scenes $scene -group_path_count 5 \
    -fields {slew capacitance fanout input_pin net} -digits 1 > $::build_dir/reports/$stage.paths
  report_checks -path_delay min -scenes [lindex $::corners end] -group_path_count 5 \
    -fields {slew capacitance fanout input_pin net} -digits 1 > $::build_dir/reports/$stage.hold_paths
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::build_dir/reports/$stage.electrical
}

# Global routing is run as an estimate only, after the stage is saved.
proc stage_congestion {stage} {
  tee -variable route_log [list global_route -verbose -allow_congestion \
    -congestion_report_file $::build_dir/reports/$stage.congestion.rpt]
  set overflow "unknown"
  regexp {\nTotal +[0-9]+ +[0-9]+ +[0-9.]+% +([0-9]+) / +([0-9]+) / +([0-9]+)} $route_log -> horizontal vertical overflow
  set file [open $::build_dir/reports/$stage.figures a]
  puts $file [format "%-22s %s" route_overflow $overflow]
  close $file
  puts [format "%-22s %s" route_overflow $overflow]
}
