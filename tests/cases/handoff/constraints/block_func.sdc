# ============================================================================
# block_func.sdc : case block in functional mode
# ============================================================================

set constraints [file dirname [info script]]

create_clock -name clk_core -period 941 -waveform {0 470.5} [get_ports clk_core]

source $constraints/block_common.sdc

set_case_analysis 0 [get_ports scan_en]

set budget 250
source [file dirname [info script]]/block_ports.sdc
