// ============================================================================
// rdc_merge.sv : candidate transport, round-robin merge and output register
// ============================================================================

module rdc_merge
  import rdc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0]       lane_ready,
  input  logic [LANES-1:0][63:0] lane_data,
  input  logic [LANES-1:0]       lane_busy,

  output logic                   cand_valid,
  input  logic                   cand_ready,
  output logic [63:0]            cand_data,

  output logic                   drained
);

  localparam int SELECT = $clog2(LANES);

  logic [LANES-1:0]        head_valid;
  logic [LANES-1:0][63:0]  head_data;
  logic [LANES-1:0]        pending;
  logic [LANES-1:0]        grant;
  logic [LANES-1:0]        pop;
  logic [SELECT-1:0]       last;
  logic [SELECT-1:0]       granted;
  logic [63:0]             selected;
  logic                    load;
  logic                    pending_any;

  // Per-lane links; the western half needs a repeater stage on the way east,
  // and each east buffer covers its own credit loop of 2 x STAGES + 2 cycles
  for (genvar k = 0; k < LANES; k++) begin : g_link
    localparam int STAGES = (k < LANES / 2) ? 2 : 1;

    rdc_merge_link #(
      .STAGES (STAGES),
      .DEPTH  (2 * STAGES + 2)
    ) u_link (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .lane_valid (lane_valid[k]),
      .lane_ready (lane_ready[k]),
      .lane_data  (lane_data[k]),
      .lane_busy  (lane_busy[k]),
      .pop        (pop[k]),
      .head_valid (head_valid[k]),
      .head_data  (head_data[k]),
      .pending    (pending[k])
    );
  end

  // Round-robin grant, starting after the last lane served
  always_comb begin
    logic [SELECT-1:0] lane;
    grant   = '0;
    granted = last;
    for (int offset = LANES; offset >= 1; offset--) begin
      lane = last + SELECT'(offset);
      if (head_valid[lane]) begin
        grant   = '0;
        grant[lane] = 1'b1;
        granted = lane;
      end
    end
  end

  always_comb begin
    selected = '0;
    for (int k = 0; k < LANES; k++) begin
      selected = selected | (head_data[k] & {64{grant[k]}});
    end
  end

  // Output register; cand_ready is its load enable, so a record is
  // presented until the edge that takes it and never again
  assign load = cand_ready | ~cand_valid;
  assign pop  = grant & {LANES{load}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      last       <= SELECT'(LANES - 1);
    end else if (load) begin
      cand_valid <= |head_valid;
      if (|head_valid) begin
        last <= granted;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cand_data <= selected;
    end
  end

  // Drain status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_any <= 1'b1;
    end else begin
      pending_any <= |pending;
    end
  end

  assign drained = !pending_any && !cand_valid;

endmodule
