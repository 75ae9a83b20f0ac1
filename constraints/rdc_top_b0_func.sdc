# ============================================================================
# rdc_top_b0_func.sdc : B0 top constraints in functional mode
# ============================================================================

source [file dirname [info script]]/rdc_top_func.sdc

# ----------------------------------------------------------------------------
# B0 margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 100 [current_design]
set_max_transition -clock_path 60 [all_clocks]
