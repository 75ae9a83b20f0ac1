# ============================================================================
# rdc_lane_flow.sdc : lane constraints for placement and repair
# ============================================================================

set constraints [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 941 -waveform {0 470.5} [get_ports clk_core]

source $constraints/rdc_common.sdc
source $constraints/rdc_lane_macros.sdc

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# scan_en is left free here, unlike in the sign-off modes, so that hold
# repair sees the shift paths and every clock gate passes its clock.
set lane_budget 250
set scan_budget [expr {0.40 * 941}]
source $constraints/rdc_lane_ports.sdc
