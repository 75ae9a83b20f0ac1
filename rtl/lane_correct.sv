// ============================================================================
// lane_correct.sv : column gain and corrected reference
// ============================================================================

module lane_correct (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        reg_valid,
  input  logic [15:0] reg_line,
  input  logic [5:0]  reg_beat,
  input  logic [47:0] reg_q,
  input  logic [47:0] reg_img,
  input  logic [1:0]  reg_class,
  input  logic [15:0] gain_low,
  input  logic [15:0] gain_high,
  output logic        corr_valid,
  output logic [15:0] corr_line,
  output logic [5:0]  corr_beat,
  output logic [47:0] corr_img,
  output logic [55:0] corr_ref,
  output logic [1:0]  corr_class
);

  localparam int DELAY_STAGES = 3;

  typedef struct packed {
    logic [47:0] image;
    logic [1:0]  pattern;
    logic [15:0] line;
    logic [5:0]  beat;
  } beat_info_t;

  // ==========================================================================
  // Step clock
  // ==========================================================================

  logic step_clock;

  clock_gate u_step_gate (
    .clk         (clk_core),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gclk        (step_clock)
  );

  // ==========================================================================
  // Delay to the gain stage
  // ==========================================================================

  // The line gains of a swath's first line are complete only 10 steps after
  // its first beat arrives (halo cells from both neighbours), so the beat
  // waits here. gain_low and gain_high belong to the beat in the last stage.
  logic [DELAY_STAGES-1:0]        delay_valid;
  beat_info_t [DELAY_STAGES-1:0]  delay_info;
  logic [DELAY_STAGES-1:0][47:0]  delay_q;

  always_ff @(posedge step_clock) begin
    if (!rst_n)
      delay_valid <= '0;
    else
      delay_valid <= {delay_valid[DELAY_STAGES-2:0], reg_valid};
  end

  always_ff @(posedge step_clock) begin
    delay_info[0].image   <= reg_img;
    delay_info[0].pattern <= reg_class;
    delay_info[0].line    <= reg_line;
    delay_info[0].beat    <= reg_beat;
    delay_q[0]            <= reg_q;
    for (int s = 1; s < DELAY_STAGES; s++) begin
      delay_info[s] <= delay_info[s - 1];
      delay_q[s]    <= delay_q[s - 1];
    end
  end

  // ==========================================================================
  // Cell pair
  // ==========================================================================

  logic               pair_valid;
  beat_info_t         pair_info;
  logic [47:0]        pair_q;
  logic [15:0]        pair_base;
  logic [16:0]        pair_step;
  logic [1:0]         pair_phase;

  always_ff @(posedge step_clock) begin
    if (!rst_n)
      pair_valid <= 1'b0;
    else
      pair_valid <= delay_valid[DELAY_STAGES-1];
  end

  // The phase is (c - 8) >> 2 within the cell pair, for column c = 4 beat + p.
  always_ff @(posedge step_clock) begin
    pair_info  <= delay_info[DELAY_STAGES-1];
    pair_q     <= delay_q[DELAY_STAGES-1];
    pair_base  <= gain_low;
    pair_step  <= {1'b0, gain_high} - {1'b0, gain_low};
    pair_phase <= delay_info[DELAY_STAGES-1].beat[1:0] + 2'd2;
  end

  // ==========================================================================
  // Column gain
  // ==========================================================================

  // A = (32 V0 + (V1 - V0) u + 16) >> 5 with u = 8 phase + 2p + 1. The odd
  // part of u is fixed per pixel, so the product is a few shifted steps.
  logic               column_valid;
  beat_info_t         column_info;
  logic [47:0]        column_q;
  logic [3:0][15:0]   column_gain;
  logic [3:0][22:0]   column_sum;
  logic signed [22:0] base_term;
  logic signed [22:0] step_term;
  logic signed [22:0] phase_eight;
  logic signed [22:0] phase_sixteen;

  assign base_term     = signed'({2'b00, pair_base, 5'd16});
  assign step_term     = signed'({{6{pair_step[16]}}, pair_step});
  assign phase_eight   = pair_phase[0] ? (step_term <<< 3) : 23'sd0;
  assign phase_sixteen = pair_phase[1] ? (step_term <<< 4) : 23'sd0;

  always_comb begin
    for (int p = 0; p < 4; p++)
      column_sum[p] = base_term + phase_eight + phase_sixteen + step_term * signed'(23'(2 * p + 1));
  end

  always_ff @(posedge step_clock) begin
    if (!rst_n)
      column_valid <= 1'b0;
    else
      column_valid <= pair_valid;
  end

  always_ff @(posedge step_clock) begin
    column_info <= pair_info;
    column_q    <= pair_q;
    for (int p = 0; p < 4; p++)
      column_gain[p] <= column_sum[p][20:5];
  end

  // ==========================================================================
  // Gain multiply, partial products
  // ==========================================================================

  logic               product_valid;
  beat_info_t         product_info;
  logic [3:0][19:0]   product_low;
  logic [3:0][19:0]   product_high;

  always_ff @(posedge step_clock) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= column_valid;
  end

  always_ff @(posedge step_clock) begin
    product_info <= column_info;
    for (int p = 0; p < 4; p++) begin
      product_low[p]  <= column_q[12 * p +: 12] * column_gain[p][7:0];
      product_high[p] <= column_q[12 * p +: 12] * column_gain[p][15:8];
    end
  end

  // ==========================================================================
  // Corrected reference
  // ==========================================================================

  logic [3:0][27:0] product_sum;

  always_comb begin
    for (int p = 0; p < 4; p++)
      product_sum[p] = {8'd0, product_low[p]} + {product_high[p], 8'd0} + 28'd8192;
  end

  always_ff @(posedge step_clock) begin
    if (!rst_n)
      corr_valid <= 1'b0;
    else
      corr_valid <= product_valid;
  end

  always_ff @(posedge step_clock) begin
    corr_line  <= product_info.line;
    corr_beat  <= product_info.beat;
    corr_img   <= product_info.image;
    corr_class <= product_info.pattern;
    for (int p = 0; p < 4; p++)
      corr_ref[14 * p +: 14] <= product_sum[p][27:14];
  end

endmodule
