// ============================================================================
// reset_sync.sv : two-flop reset synchronizer with scan bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;

  // Both edges pass the two flops, so no flop here has an asynchronous clear
  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
  end

  assign rst_out_n = scan_mode ? rst_in_n : stage2_n;

endmodule
