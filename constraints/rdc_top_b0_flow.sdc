# ============================================================================
# rdc_top_b0_flow.sdc : B0 top constraints for the ECO's repair
# ============================================================================

source [file dirname [info script]]/rdc_top_flow.sdc

# ----------------------------------------------------------------------------
# B0 margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 100 [current_design]
set_max_transition -clock_path 60 [all_clocks]
