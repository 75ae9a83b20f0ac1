// ============================================================================
// fakeregfile_64x64.v : simulation model with the LEF's pins
// ============================================================================

module fakeregfile_64x64 (
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:63];

  // Read port
  // Data is defined only in the cycle after a read, and a read of the word
  // being written in the same cycle is unknown.
  always @(posedge rclk) begin
    if (ren_in && wen_in && raddr_in == waddr_in)
      rdata_out <= {64{1'bx}};
    else if (ren_in)
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

  // Write port
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
