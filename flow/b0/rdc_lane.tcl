# ============================================================================
# rdc_lane.tcl : lane settings of the B0 ECO
# ============================================================================

set disturbance_pct 4.0

# Fillers after the route
set b0_fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Transition, with the buffer for nets that repair_design leaves
set slew_margin     5
set slew_buffer     BUFx4f_ASAP7_75t_L
# and for a net of more loads than slew_buffer_big_loads
set slew_buffer_big BUFx6f_ASAP7_75t_L
set slew_buffer_big_loads 12

# Hold, in ps above the B0 uncertainty. The lane keeps 3 ps because flat
# timing at the top reads hold inside a lane a few ps worse than the lane
# alone does.
set hold_margin     3.0
set setup_margin    2.0
set hold_buffer_pct 1.5

# Targets of the threshold swaps on the routed extraction (swaps.tcl), in ps
set b0_setup_target 3.0
set b0_hold_target  1.5

# Delay cells. HB1xp67 gives about 12 ps at FF and 22 ps at SS for 0.058 um2,
# less area per ps than BUFx2 (0.073 um2), and the lane's misses are a few
# ps each, so the larger delay cells would only cost setup.
set hold_cells      {HB1xp67_ASAP7_75t_L}
set delay_cell      HB1xp67_ASAP7_75t_L
set delay_cell_ps   23.0
