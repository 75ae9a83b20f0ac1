# ============================================================================
# rdc_top.tcl : top settings of the B0 ECO
# ============================================================================

set disturbance_pct 4.0

# Fillers after the route: the RVT cells of A0's final swaps need RVT fillers beside them
# (DPL-0050 without them)
set b0_fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# Transition, with the buffer for nets that repair_design leaves
set slew_margin     5
set slew_buffer     BUFx4f_ASAP7_75t_L
# and for a net of more loads than slew_buffer_big_loads
set slew_buffer_big BUFx6f_ASAP7_75t_L
set slew_buffer_big_loads 12

# Hold, in ps above the B0 uncertainty
set hold_margin     2.0
set setup_margin    1.0
set hold_buffer_pct 1.5

# Targets of the threshold swaps on the routed extraction (swaps.tcl), in ps
set b0_setup_target 3.0
set b0_hold_target  2.0

# Delay cells, as in the lane
set hold_cells      {HB1xp67_ASAP7_75t_L}
set delay_cell      HB1xp67_ASAP7_75t_L
set delay_cell_ps   23.0

# ----------------------------------------------------------------------------
# RVT views
# ----------------------------------------------------------------------------

# A0's final ECO swapped cells to RVT (flow/rdc_top/eco.tcl).
foreach corner $corners {
  set kit_corner [string toupper $corner]
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_RVT_${kit_corner}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_220122.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_RVT_${kit_corner}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_RVT_${kit_corner}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${kit_corner}_nldm_220123.lib
}
