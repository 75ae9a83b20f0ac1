# ============================================================================
# rdc_lane_b0_shift.sdc : B0 lane constraints in scan shift mode
# ============================================================================

source [file dirname [info script]]/rdc_lane_shift.sdc

# ----------------------------------------------------------------------------
# B0 margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 100 [current_design]
set_max_transition -clock_path 60 [all_clocks]
