# ============================================================================
# ports_relative.sdc : case ports that source a helper the hand-off lacks
# ============================================================================

set_load 10 [all_outputs]

source $constraints/clock_helpers.tcl
set_input_delay  -clock clk_core -max $budget [get_ports data_in]
set_output_delay -clock clk_core -max $budget [get_ports data_out]
