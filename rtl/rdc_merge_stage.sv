// ============================================================================
// rdc_merge_stage.sv : one transport stage of a candidate link
// ============================================================================

module rdc_merge_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        load,
  input  logic [63:0] data_in,
  input  logic        busy_in,
  input  logic        returned_in,

  output logic        valid,
  output logic [63:0] data,
  output logic        busy,
  output logic        returned
);

  logic stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid    <= 1'b0;
      busy     <= 1'b0;
      returned <= 1'b0;
    end else begin
      valid    <= load;
      busy     <= busy_in;
      returned <= returned_in;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    data <= data_in;
  end

endmodule
