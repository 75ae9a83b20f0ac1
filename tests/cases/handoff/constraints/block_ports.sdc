# ============================================================================
# block_ports.sdc : case block loads, drivers and budgets
# ============================================================================

set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

set_input_delay  {*}$core -max $budget [get_ports data_in]
set_input_delay  {*}$core -min 0       [get_ports data_in]
set_output_delay {*}$core -max $budget [get_ports data_out]
set_output_delay {*}$core -min 0       [get_ports data_out]
