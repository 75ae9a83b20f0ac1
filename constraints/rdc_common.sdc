# ============================================================================
# rdc_common.sdc : clock margins, derates and transition limits
# ============================================================================

# Times are in ps and loads in fF, the units of the ASAP7 cell libraries.

# ----------------------------------------------------------------------------
# Clock propagation
# ----------------------------------------------------------------------------

# The flow sets clock_tree_built before it reads this file again after CTS.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Uncertainty
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  5  [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Transition limits
# ----------------------------------------------------------------------------

set_max_transition 150 [current_design]
set_max_transition -clock_path 60 [all_clocks]
