# ============================================================================
# rdc_lane_func.sdc : lane constraints in functional mode
# ============================================================================

set constraints [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 941 -waveform {0 470.5} [get_ports clk_core]

source $constraints/rdc_common.sdc
source $constraints/rdc_lane_macros.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan shift is off and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set lane_budget 250
set scan_budget [expr {0.40 * 941}]
source $constraints/rdc_lane_ports.sdc
