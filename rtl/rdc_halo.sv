// ============================================================================
// rdc_halo.sv : halo channel registers between neighbouring lanes
// ============================================================================

module rdc_halo
  import rdc_pkg::*;
(
  input  logic                   clk,
  input  logic [LANES-1:0][9:0]  ref_out,
  output logic [LANES-1:0][9:0]  ref_in,
  input  logic [LANES-1:0][31:0] diff_out,
  output logic [LANES-1:0][31:0] diff_in,
  input  logic [LANES-1:0][15:0] gain_west_out,
  output logic [LANES-1:0][15:0] gain_east_in,
  input  logic [LANES-1:0][15:0] gain_east_out,
  output logic [LANES-1:0][15:0] gain_west_in
);

  logic [LANES-1:0][15:0] gain_east_source;
  logic [LANES-1:0][15:0] gain_west_source;
  logic [LANES-1:0][15:0] gain_east_stage;
  logic [LANES-1:0][15:0] gain_west_stage;
  logic [LANES-1:0][15:0] gain_east_last;
  logic [LANES-1:0][15:0] gain_west_last;

  // Pixel halo, westward only
  for (genvar k = 0; k < LANES - 1; k++) begin : g_pixel
    logic [9:0]  ref_stage;
    logic [9:0]  ref_last;
    logic [31:0] diff_stage;
    logic [31:0] diff_last;

    always_ff @(posedge clk) begin
      ref_stage  <= ref_out[k + 1];
      diff_stage <= diff_out[k + 1];
      ref_last   <= ref_stage;
      diff_last  <= diff_stage;
    end

    assign ref_in[k]  = ref_last;
    assign diff_in[k] = diff_last;
  end

  assign ref_in[LANES - 1]  = '0;
  assign diff_in[LANES - 1] = '0;

  // Edge gains, both ways; the end lanes get their own cell back
  for (genvar k = 0; k < LANES; k++) begin : g_gain
    if (k < LANES - 1) begin : g_east
      assign gain_east_source[k] = gain_west_out[k + 1];
    end else begin : g_east_end
      assign gain_east_source[k] = gain_east_out[k];
    end

    if (k > 0) begin : g_west
      assign gain_west_source[k] = gain_east_out[k - 1];
    end else begin : g_west_end
      assign gain_west_source[k] = gain_west_out[k];
    end

    always_ff @(posedge clk) begin
      gain_east_stage[k] <= gain_east_source[k];
      gain_west_stage[k] <= gain_west_source[k];
      gain_east_last[k]  <= gain_east_stage[k];
      gain_west_last[k]  <= gain_west_stage[k];
    end
  end

  assign gain_east_in = gain_east_last;
  assign gain_west_in = gain_west_last;

endmodule
