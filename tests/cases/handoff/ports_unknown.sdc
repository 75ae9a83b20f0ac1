# ============================================================================
# ports_unknown.sdc : case ports that name a port the netlist lacks
# ============================================================================

set_load 10 [all_outputs]

set core [list -clock clk_core -reference_pin [get_pins {u_core/g_stage[0].u_stage/_10_/CLK}]]
set_input_delay  {*}$core -max $budget [get_ports {data_in data_valid}]
set_output_delay {*}$core -max $budget [get_ports data_out]
