# ============================================================================
# rdc_lane_shift.sdc : lane constraints in scan shift mode
# ============================================================================

set constraints [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 5000 -waveform {0 2500} [get_ports clk_core]

source $constraints/rdc_common.sdc
source $constraints/rdc_lane_macros.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en stays free in this mode and is timed as an input on the scan
# budget, so its tree to every scan flop and clock gate is checked at the
# shift clock.

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set lane_budget [expr {0.40 * 5000}]
set scan_budget [expr {0.40 * 5000}]
source $constraints/rdc_lane_ports.sdc
