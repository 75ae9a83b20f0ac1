// ============================================================================
// fakeram_256x64.v : simulation model with the LEF's pins
// ============================================================================

module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] memory [0:255];

  // Write replaces the word; a write cycle returns no read data
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out          <= {64{1'bx}};
    end
    else if (ce_in)
      rd_out <= memory[addr_in];
    else
      rd_out <= {64{1'bx}};
  end

endmodule
