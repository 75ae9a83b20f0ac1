# ============================================================================
# block_shift.sdc : case block in scan shift mode
# ============================================================================

set constraints [file dirname [info script]]

create_clock -name clk_core -period 5000 -waveform {0 2500} [get_ports clk_core]

source $constraints/block_common.sdc

set budget [expr {0.40 * 5000}]
source $constraints/block_ports.sdc
