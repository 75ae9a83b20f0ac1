// ============================================================================
// rdc_flow.sv : global advance decision and its distribution
// ============================================================================

module rdc_flow
  import rdc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [LANES-1:0] hold,
  input  logic             available,
  input  logic             drain,
  output logic             pop,
  output logic [LANES-1:0] lane_advance,
  output logic [LANES-1:0] lane_beat_valid
);

  logic held;
  logic advance;

  assign held = |hold;

  // Decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
      pop     <= 1'b0;
    end else begin
      advance <= !held && (available || drain);
      pop     <= !held && available;
    end
  end

  // Distribution, one register next to each lane
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_advance[k]    <= 1'b0;
        lane_beat_valid[k] <= 1'b0;
      end else begin
        lane_advance[k]    <= advance;
        lane_beat_valid[k] <= pop;
      end
    end
  end

endmodule
