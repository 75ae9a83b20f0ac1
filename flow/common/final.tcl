# ============================================================================
# final.tcl : fill, final database, netlist, extraction and reports
# ============================================================================

source [file dirname [info script]]/../$::env(DESIGN_NAME)/setup.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/clock.tcl

set ::clock_tree_built 1
load_stage 5_2_route

# Fillers only: decap cells placed after routing can touch the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# The scan-enable trees name each buffer after the net it drives, which a
# Verilog reader takes as one name declared twice.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename [$inst getName]_buffer
  }
}

write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                    TAPCELL_ASAP7_75t_L}
write_verilog -remove_cells $physical_cells $build_dir/6_final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}

stage_figures 6_final
hold_figures 6_final
clock_figures 6_final
stage_paths 6_final
report_clock_skew > $build_dir/reports/6_final.skew

# Hold at FF across the clk_axi and clk_core crossing bank
if {[llength [get_clocks -quiet clk_axi]] > 0} {
  foreach {from to} {clk_axi clk_core clk_core clk_axi} {
    report_checks -path_delay min -from [get_clocks $from] -to [get_clocks $to] -scenes ff \
      -group_path_count 3 -digits 1 >> $build_dir/reports/6_final.crossing
  }
}
