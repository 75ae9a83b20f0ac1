// ============================================================================
// rdc_sequencer.sv : swath control, marker checks and configuration broadcast
// ============================================================================

module rdc_sequencer
  import rdc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // Boundary bank
  input  logic                               commit,
  input  logic                               commit_seen,
  input  logic                               ack_published,
  output logic                               take,
  output logic                               ack,
  output logic [19:0]                        status,
  input  logic [3:0]                         shadow_block_shift,
  input  logic [6:0]                         shadow_block_rows,
  input  logic [5:0]                         shadow_fx,
  input  logic [5:0]                         shadow_fy,
  input  logic [3:0]                         shadow_update_shift,
  input  logic [15:0]                        shadow_nmin,
  input  logic [15:0]                        shadow_init_gain,
  input  logic [31:0]                        shadow_class_gain,
  input  logic                               shadow_grid_restart,
  input  logic                               shadow_reverse_rows,
  input  logic [20*FILTERS-1:0]              shadow_threshold,

  // Ingress, flow and merge
  output logic                               start,
  output logic [22:0]                        beats,
  input  logic                               active,
  input  logic                               ref_accept,
  input  logic                               ref_sol_seen,
  input  logic                               ref_sos_seen,
  output logic                               drain,
  input  logic                               drained,

  // Lane configuration
  output logic [LANES-1:0][3:0]              lane_block_shift,
  output logic [LANES-1:0][6:0]              lane_block_rows,
  output logic [LANES-1:0][5:0]              lane_fx,
  output logic [LANES-1:0][5:0]              lane_fy,
  output logic [LANES-1:0][3:0]              lane_update_shift,
  output logic [LANES-1:0][15:0]             lane_nmin,
  output logic [LANES-1:0][15:0]             lane_init_gain,
  output logic [LANES-1:0]                   lane_grid_seed,
  output logic [LANES-1:0]                   lane_reverse_rows,
  output logic [LANES-1:0][31:0]             lane_class_gain,
  output logic [LANES-1:0][20*FILTERS-1:0]   lane_threshold
);

  localparam int CONFIG      = 4 + 7 + 6 + 6 + 4 + 16 + 16 + 1 + 1 + 32 + 20 * FILTERS;
  localparam int STAGE_WAIT  = 4;
  localparam int DRAIN_WAIT  = 16;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    STAGE,
    RUN,
    DRAIN
  } state_t;

  state_t            state;
  logic [4:0]        wait_count;
  logic              running;
  logic              sol_error;
  logic              sos_error;
  logic              grid_valid;
  logic [15:0]       swaths_done;
  logic              grid_known;
  logic [3:0]        last_block_shift;
  logic [6:0]        last_block_rows;
  logic              grid_seed;
  logic              seed_next;
  logic [5:0]        beat_count;
  logic [15:0]       line_count;
  logic              expect_sol;
  logic              expect_sos;
  logic              load;
  logic              middle_load;
  logic              lane_load;
  logic              middle_clk;
  logic [CONFIG-1:0] settings;
  logic [CONFIG-1:0] middle;

  // Commit handshake. A swath is taken while COMMIT reads 1 both live and
  // one edge late, so a register reset that clears COMMIT and the settings
  // at a clk_axi edge stops the take at the next clk_core edge; a new swath
  // is taken only once the previous acknowledge has been seen low on the
  // clk_axi side. The acknowledge and every STATUS field change at the LOAD
  // edge, one edge after the shadow copy, so each published word is whole.
  assign take = state == IDLE && commit && commit_seen && !ack && !ack_published;
  assign load = state == LOAD;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (load) begin
      ack <= 1'b1;
    end else if (!commit_seen) begin
      ack <= 1'b0;
    end
  end

  // Grid validity
  assign seed_next = shadow_grid_restart || !grid_known
                  || shadow_block_shift != last_block_shift
                  || shadow_block_rows != last_block_rows;

  // Swath states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= IDLE;
      wait_count       <= '0;
      running          <= 1'b0;
      grid_valid       <= 1'b0;
      swaths_done      <= '0;
      grid_known       <= 1'b0;
      last_block_shift <= '0;
      last_block_rows  <= '0;
      grid_seed        <= 1'b0;
      beats            <= '0;
      start            <= 1'b0;
      drain            <= 1'b0;
    end else begin
      start <= 1'b0;
      case (state)
        IDLE: begin
          if (take) begin
            state <= LOAD;
          end
        end

        LOAD: begin
          running    <= 1'b1;
          grid_seed  <= seed_next;
          grid_valid <= !seed_next;
          beats      <= 23'(shadow_block_rows) << (5'(shadow_block_shift) + 5'($clog2(LINE_BEATS)));
          wait_count <= '0;
          state      <= STAGE;
        end

        STAGE: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == 5'(STAGE_WAIT - 1)) begin
            start <= 1'b1;
            state <= RUN;
          end
        end

        RUN: begin
          if (!start && !active) begin
            wait_count <= '0;
            drain      <= 1'b1;
            state      <= DRAIN;
          end
        end

        DRAIN: begin
          if (wait_count != 5'(DRAIN_WAIT)) begin
            wait_count <= wait_count + 5'd1;
          end else if (drained) begin
            drain            <= 1'b0;
            running          <= 1'b0;
            swaths_done      <= swaths_done + 16'd1;
            grid_known       <= 1'b1;
            last_block_shift <= shadow_block_shift;
            last_block_rows  <= shadow_block_rows;
            state            <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Line and beat position of the reference port
  assign expect_sol = beat_count == '0;
  assign expect_sos = expect_sol && line_count == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sol_error  <= 1'b0;
      sos_error  <= 1'b0;
      beat_count <= '0;
      line_count <= '0;
    end else if (load) begin
      sol_error  <= 1'b0;
      sos_error  <= 1'b0;
      beat_count <= '0;
      line_count <= '0;
    end else if (ref_accept) begin
      if (ref_sol_seen != expect_sol) begin
        sol_error <= 1'b1;
      end
      if (ref_sos_seen != expect_sos) begin
        sos_error <= 1'b1;
      end
      beat_count <= beat_count + 6'd1;
      if (beat_count == 6'(LINE_BEATS - 1)) begin
        line_count <= line_count + 16'd1;
      end
    end
  end

  assign status = {swaths_done, grid_valid, sos_error, sol_error, running};

  // Configuration broadcast: shadow, middle stage, one register per lane
  assign middle_load = state == STAGE && wait_count == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_load <= 1'b0;
    end else begin
      lane_load <= middle_load;
    end
  end

  assign settings = {shadow_block_shift, shadow_block_rows, shadow_fx, shadow_fy,
                     shadow_update_shift, shadow_nmin, shadow_init_gain, grid_seed,
                     shadow_reverse_rows, shadow_class_gain, shadow_threshold};

  clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (middle_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (middle_clk)
  );

  // The copies have no reset of their own; their gates open during the
  // reset, so the cleared shadow reaches every lane within three edges
  always_ff @(posedge middle_clk) begin
    middle <= settings;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic              lane_clk;
    logic [CONFIG-1:0] lane_config;

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_load | ~rst_n),
      .test_enable (scan_en),
      .gclk        (lane_clk)
    );

    // Kept per lane: flat synthesis would merge the eight equal copies
    (* keep *)
    always_ff @(posedge lane_clk) begin
      lane_config <= middle;
    end

    assign {lane_block_shift[k], lane_block_rows[k], lane_fx[k], lane_fy[k],
            lane_update_shift[k], lane_nmin[k], lane_init_gain[k], lane_grid_seed[k],
            lane_reverse_rows[k], lane_class_gain[k], lane_threshold[k]} = lane_config;
  end

endmodule
