# ============================================================================
# eco.tcl : metal-free ECO on the routed, filled and extracted database
# ============================================================================
#
# The last sign-off misses of a routed block are mended here by threshold
# swaps alone: a cell is replaced by its twin of the other threshold flavour
# (LVT and SLVT). The kit's LVT and SLVT views of each of its 212 cells are
# identical in size, pins and obstructions and differ only in the implant
# layers (compared over both LEF files), so a swap moves no pin and leaves
# every wire and the extraction as they are. The block's own edits are in
# flow/BLOCK/eco.tcl; a block without one passes through unchanged.

source [file dirname [info script]]/../$::env(DESIGN_NAME)/setup.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/clock.tcl
source [file dirname [info script]]/parasitics.tcl

set ::clock_tree_built 1
load_stage 6_1_fill
read_corner_parasitics 6_1_fill

# Path slacks come in the SDC's unit (ps); a value in seconds is scaled.
proc eco_ps {value} {
  if {$value != 0 && abs($value) < 1e-6} {
    return [expr {$value * 1e12}]
  }
  return $value
}

# Worst slack of one scene, in ps (1e3 where nothing is constrained)
proc eco_worst {delay scene} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e3
  }
  return [eco_ps [get_property [lindex $paths 0] slack]]
}

# Worst slack at one pin, in ps
proc eco_pin_slack {pin delay scene} {
  set paths [find_timing_paths -to $pin -path_delay $delay -scenes $scene -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e3
  }
  return [eco_ps [get_property [lindex $paths 0] slack]]
}

# The twin of a master in another flavour, or "" if the kit has none or the
# twin's outline or pin count differs
proc eco_twin {master flavour} {
  if {![regsub {_ASAP7_75t_(L|SL)$} $master "_ASAP7_75t_$flavour" twin] || $twin eq $master} {
    return ""
  }
  set db [ord::get_db]
  set old [$db findMaster $master]
  set new [$db findMaster $twin]
  if {$new eq "NULL" || [llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]
      || [llength [$old getMTerms]] != [llength [$new getMTerms]]} {
    return ""
  }
  return $twin
}

# Swaps made, as instance name and its master before the swap
set ::eco_swaps [dict create]

# Swap an instance to its twin of a flavour; returns 1 if it swapped
proc eco_swap {name flavour} {
  set cell [get_cells -quiet $name]
  if {[llength $cell] == 0} {
    return 0
  }
  set master [get_name [get_lib_cells -of_objects $cell]]
  set twin [eco_twin $master $flavour]
  if {$twin eq ""} {
    return 0
  }
  replace_cell $cell [lindex [get_lib_cells */$twin] 0]
  if {![dict exists $::eco_swaps $name]} {
    dict set ::eco_swaps $name $master
  }
  return 1
}

# Undo the swap of an instance
proc eco_revert {name} {
  if {![dict exists $::eco_swaps $name]} {
    return
  }
  set master [dict get $::eco_swaps $name]
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  dict unset ::eco_swaps $name
}

puts [format "Before ECO: setup ss %.1f ps, hold ff %.1f ps" [eco_worst max ss] [eco_worst min ff]]

set hook [file dirname [info script]]/../$design_name/eco.tcl
if {[file exists $hook]} {
  source $hook
}

set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  incr cells
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
puts [format "After ECO: setup ss %.1f ps, hold ff %.1f ps, %d swaps, %d of %d cells SLVT" \
        [eco_worst max ss] [eco_worst min ff] [dict size $::eco_swaps] $slvt $cells]
set file [open $build_dir/reports/6_final.swaps w]
dict for {name master} $::eco_swaps {
  puts $file "$name $master [get_name [get_lib_cells -of_objects [get_cells $name]]]"
}
close $file

# ----------------------------------------------------------------------------
# Final database, netlist and views
# ----------------------------------------------------------------------------

write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                    TAPCELL_ASAP7_75t_L}
write_verilog -remove_cells $physical_cells $build_dir/6_final.v

# Extracted again, because a block's edits can add metal: the top's M8
# straps (grid.tcl) raised the capacitance of 5,285 nets below them in run
# 22, up to 2.4 fF on the clk_axi trunk, and the fill stage's extraction
# read hold at FF 2.8 ps kinder on ref_valid than the final database does.
extract_corner_parasitics 6_final

# The lane's views and the hand-off read one file, the same at every corner
file copy -force $build_dir/6_final_[lindex $corners 0].spef $build_dir/6_final.spef

stage_figures 6_final
hold_figures 6_final

# A session of several corners picks one register for the port budgets'
# reference at all of them, which read run 22's worst setup at SS 1.0 ps
# kinder than a session of SS alone. The final figures are read again one
# corner a session, as sign-off reads them.
foreach corner $corners {
  exec env CORNERS=$corner FIGURES_STAGE=6_final openroad -no_init -no_splash \
    -threads $::env(THREADS) -exit [file dirname [info script]]/corner_figures.tcl >@ stdout 2>@ stderr
}
clock_figures 6_final
stage_paths 6_final
report_clock_skew > $build_dir/reports/6_final.skew

# Hold at FF across the clk_axi and clk_core crossing bank
if {[llength [get_clocks -quiet clk_axi]] > 0} {
  file delete $build_dir/reports/6_final.crossing
  foreach {from to} {clk_axi clk_core clk_core clk_axi} {
    report_checks -path_delay min -from [get_clocks $from] -to [get_clocks $to] -scenes ff \
      -group_path_count 3 -digits 1 >> $build_dir/reports/6_final.crossing
  }
}
