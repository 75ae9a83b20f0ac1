// ============================================================================
// rdc_boundary.sv : register bank between clk_axi and clk_core
// ============================================================================

module rdc_boundary
  import rdc_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  clk_axi,
  input  logic                  rst_core_n,
  input  logic                  scan_en,

  // Settings and commit, clk_axi
  input  logic                  commit,
  input  logic [3:0]            block_shift,
  input  logic [6:0]            block_rows,
  input  logic [5:0]            fx,
  input  logic [5:0]            fy,
  input  logic [3:0]            update_shift,
  input  logic [15:0]           nmin,
  input  logic [15:0]           init_gain,
  input  logic [31:0]           class_gain,
  input  logic                  grid_restart,
  input  logic                  reverse_rows,
  input  logic [20*FILTERS-1:0] threshold,

  // Shadow copy and handshake, clk_core
  output logic                  commit_seen,
  input  logic                  take,
  output logic [3:0]            shadow_block_shift,
  output logic [6:0]            shadow_block_rows,
  output logic [5:0]            shadow_fx,
  output logic [5:0]            shadow_fy,
  output logic [3:0]            shadow_update_shift,
  output logic [15:0]           shadow_nmin,
  output logic [15:0]           shadow_init_gain,
  output logic [31:0]           shadow_class_gain,
  output logic                  shadow_grid_restart,
  output logic                  shadow_reverse_rows,
  output logic [20*FILTERS-1:0] shadow_threshold,
  input  logic                  ack,
  input  logic [19:0]           status,
  output logic                  ack_published,

  // Status and handshake, clk_axi
  output logic                  commit_done,
  output logic [19:0]           status_axi,
  output logic                  core_reset_axi
);

  localparam int SETTINGS = 4 + 7 + 6 + 6 + 4 + 16 + 16 + 32 + 1 + 1 + 20 * FILTERS;

  logic                shadow_clk;
  logic [SETTINGS-1:0] shadow;
  logic                publish;
  logic [19:0]         status_published;
  logic                core_in_reset;
  logic                ack_axi;
  logic                ack_axi_last;

  // clk_axi to clk_core
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      commit_seen <= 1'b0;
    end else begin
      commit_seen <= commit;
    end
  end

  // Settings are held while COMMIT reads 1, so the shadow takes one
  // coherent copy at the edge that starts the swath
  clock_gate u_shadow_gate (
    .clk         (clk_core),
    .enable      (take | ~rst_core_n),
    .test_enable (scan_en),
    .gclk        (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_core_n) begin
      shadow <= '0;
    end else begin
      shadow <= {block_shift, block_rows, fx, fy, update_shift, nmin, init_gain,
                 class_gain, grid_restart, reverse_rows, threshold};
    end
  end

  assign {shadow_block_shift, shadow_block_rows, shadow_fx, shadow_fy, shadow_update_shift,
          shadow_nmin, shadow_init_gain, shadow_class_gain, shadow_grid_restart,
          shadow_reverse_rows, shadow_threshold} = shadow;

  // clk_core to clk_axi; the published word changes at most every second
  // clk_core edge, so each value is seen by a clk_axi edge
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      publish          <= 1'b0;
      ack_published    <= 1'b0;
      status_published <= '0;
    end else begin
      publish <= ~publish;
      if (publish) begin
        ack_published    <= ack;
        status_published <= status;
      end
    end
  end

  // Core reset for the register file, from the synchronizer alone, so a
  // COMMIT written as the reset ends is kept for the first normal edge
  always_ff @(posedge clk_core) begin
    core_in_reset <= !rst_core_n;
  end

  // clk_axi capture, free-running so that it tracks through a clk_axi reset
  always_ff @(posedge clk_axi) begin
    ack_axi        <= ack_published;
    ack_axi_last   <= ack_axi;
    status_axi     <= status_published;
    core_reset_axi <= core_in_reset;
  end

  assign commit_done = ack_axi & ~ack_axi_last;

endmodule
