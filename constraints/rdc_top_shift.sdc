# ============================================================================
# rdc_top_shift.sdc : top constraints in scan shift mode
# ============================================================================

set constraints [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both clocks shift at 200 MHz from the same origin.
create_clock -name clk_core -period 5000 -waveform {0 2500} [get_ports clk_core]
create_clock -name clk_axi  -period 5000 -waveform {0 2500} [get_ports clk_axi]

source $constraints/rdc_common.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en stays free in this mode and is timed as an input on the scan
# budget, so its tree to every scan flop and clock gate is checked at the
# shift clock.
# Shift mode: the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set budget(img)        [expr {0.40 * 5000}]
set budget(ref)        [expr {0.40 * 5000}]
set budget(cand)       [expr {0.40 * 5000}]
set budget(axi)        [expr {0.40 * 5000}]
set budget(scan_core)  [expr {0.40 * 5000}]
set budget(scan_axi)   [expr {0.40 * 5000}]
set budget(reset_core) [expr {0.60 * 5000}]
set budget(reset_axi)  [expr {0.60 * 5000}]
source $constraints/rdc_top_ports.sdc
