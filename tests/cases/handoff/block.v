// ============================================================================
// block.v : two-register netlist for the hand-off SDC cases
// ============================================================================

module block (clk_core, scan_en, data_in, data_out);
  input  clk_core;
  input  scan_en;
  input  data_in;
  output data_out;

  wire \u_core/clock ;
  wire \u_core/first ;
  wire \u_core/second ;

  BUFx4_ASAP7_75t_L \u_core/clock_buffer  (.A(clk_core), .Y(\u_core/clock ));
  DFFHQNx1_ASAP7_75t_L \u_core/g_stage[0].u_stage/_10_  (.CLK(\u_core/clock ), .D(data_in), .QN(\u_core/first ));
  DFFHQNx1_ASAP7_75t_L \u_core/g_stage[1].u_stage/_11_  (.CLK(\u_core/clock ), .D(\u_core/first ), .QN(\u_core/second ));
  INVx2_ASAP7_75t_L \u_core/output_driver  (.A(\u_core/second ), .Y(data_out));
endmodule
