# ============================================================================
# ports_branch.sdc : case ports with a source no read reaches
# ============================================================================

set_load 10 [all_outputs]

if {[info exists ::flow_stage] && $::flow_stage eq "cts"} {
    source $constraints/block_flow_only.sdc
}
set_input_delay  -clock clk_core -max $budget [get_ports data_in]
set_output_delay -clock clk_core -max $budget [get_ports data_out]
