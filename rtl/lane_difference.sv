// ============================================================================
// lane_difference.sv : class-scaled difference and difference line buffers
// ============================================================================

module lane_difference (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        scan_en,

  input  logic        corr_valid,
  input  logic [15:0] corr_line,
  input  logic [5:0]  corr_beat,
  input  logic [47:0] corr_img,
  input  logic [55:0] corr_ref,
  input  logic [1:0]  corr_class,
  input  logic [31:0] cfg_class_gain,

  output logic        diff_valid,
  output logic [15:0] diff_line,
  output logic [5:0]  diff_beat,
  output logic [63:0] diff_top,
  output logic [63:0] diff_middle,
  output logic [63:0] diff_bottom,
  output logic [31:0] halo_diff_out,
  output logic        diff_busy
);

  // --------------------------------------------------------------------------
  // Step clocks
  // --------------------------------------------------------------------------

  logic step_enable;
  logic step_clock;
  logic halo_enable;
  logic halo_clock;

  assign step_enable = advance | ~rst_n;

  clock_gate u_step_gate (
    .clk         (clk_core),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gclk        (step_clock)
  );

  assign halo_enable = (advance & diff_valid & (diff_beat == 6'd0)) | ~rst_n;

  clock_gate u_halo_gate (
    .clk         (clk_core),
    .enable      (halo_enable),
    .test_enable (scan_en),
    .gclk        (halo_clock)
  );

  // --------------------------------------------------------------------------
  // Stage 1: D = I - K and class gain select
  // --------------------------------------------------------------------------

  logic                valid_1;
  logic [15:0]         line_1;
  logic [5:0]          beat_1;
  logic [7:0]          gain_1;
  logic signed [14:0]  difference_1 [4];

  always_ff @(posedge step_clock) begin
    if (!rst_n)
      valid_1 <= 1'b0;
    else
      valid_1 <= corr_valid;
  end

  always_ff @(posedge step_clock) begin
    line_1 <= corr_line;
    beat_1 <= corr_beat;
    gain_1 <= cfg_class_gain[8*corr_class +: 8];
    for (int p = 0; p < 4; p++)
      difference_1[p] <= $signed({3'b000, corr_img[12*p +: 12]}) - $signed({1'b0, corr_ref[14*p +: 14]});
  end

  // --------------------------------------------------------------------------
  // Stage 2: D times each 2-bit digit of the gain
  // --------------------------------------------------------------------------

  logic                valid_2;
  logic [15:0]         line_2;
  logic [5:0]          beat_2;
  logic signed [16:0]  digit_2 [4][4];

  always_ff @(posedge step_clock) begin
    if (!rst_n)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;
  end

  always_ff @(posedge step_clock) begin
    line_2 <= line_1;
    beat_2 <= beat_1;
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 4; k++)
        digit_2[p][k] <= (gain_1[2*k] ? 17'(difference_1[p]) : 17'sd0) + (gain_1[2*k + 1] ? 17'(difference_1[p]) <<< 1 : 17'sd0);
  end

  // --------------------------------------------------------------------------
  // Stage 3: digit pairs, rounding folded in
  // --------------------------------------------------------------------------

  // The rounding term 32 of D * Kc + 32 is 2 at the weight of the upper pair.
  // Bit 1 of the shifted top digit is always 0, so the term is ORed in.
  logic                valid_3;
  logic [15:0]         line_3;
  logic [5:0]          beat_3;
  logic signed [18:0]  pair_low_3  [4];
  logic signed [18:0]  pair_high_3 [4];

  always_ff @(posedge step_clock) begin
    if (!rst_n)
      valid_3 <= 1'b0;
    else
      valid_3 <= valid_2;
  end

  always_ff @(posedge step_clock) begin
    line_3 <= line_2;
    beat_3 <= beat_2;
    for (int p = 0; p < 4; p++) begin
      pair_low_3[p]  <= 19'(digit_2[p][0]) + (19'(digit_2[p][1]) <<< 2);
      pair_high_3[p] <= 19'(digit_2[p][2]) + ((19'(digit_2[p][3]) <<< 2) | 19'sd2);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: (D * Kc + 32) >> 4
  // --------------------------------------------------------------------------

  // The low 4 bits of the lower pair meet no other term, so they cannot
  // carry and are dropped before the add.
  logic                valid_4;
  logic [15:0]         line_4;
  logic [5:0]          beat_4;
  logic signed [18:0]  scaled_4 [4];

  always_ff @(posedge step_clock) begin
    if (!rst_n)
      valid_4 <= 1'b0;
    else
      valid_4 <= valid_3;
  end

  always_ff @(posedge step_clock) begin
    line_4 <= line_3;
    beat_4 <= beat_3;
    for (int p = 0; p < 4; p++)
      scaled_4[p] <= (pair_low_3[p] >>> 4) + pair_high_3[p];
  end

  // --------------------------------------------------------------------------
  // Stage 5: E = sat16(>> 2) and line buffer read data
  // --------------------------------------------------------------------------

  logic signed [16:0]  shifted   [4];
  logic [15:0]         saturated [4];
  logic [63:0]         middle_read;
  logic [63:0]         top_read;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      shifted[p] = scaled_4[p][18:2];
      if (shifted[p][16] != shifted[p][15])
        saturated[p] = {shifted[p][16], {15{~shifted[p][16]}}};
      else
        saturated[p] = shifted[p][15:0];
    end
  end

  always_ff @(posedge step_clock) begin
    if (!rst_n)
      diff_valid <= 1'b0;
    else
      diff_valid <= valid_4;
  end

  always_ff @(posedge step_clock) begin
    diff_line   <= line_4;
    diff_beat   <= beat_4;
    diff_bottom <= {saturated[3], saturated[2], saturated[1], saturated[0]};
    diff_middle <= middle_read;
    diff_top    <= top_read;
  end

  // --------------------------------------------------------------------------
  // Difference line buffers
  // --------------------------------------------------------------------------

  // A beat's words are read from stage 3 and rewritten from stage 5, so the
  // write address always trails the read address by one or two beats.
  sram_1r1w_64x64 u_middle_buffer (
    .clk           (step_clock),
    .read_enable   (valid_3),
    .read_address  (beat_3),
    .read_data     (middle_read),
    .write_enable  (diff_valid),
    .write_address (diff_beat),
    .write_data    (diff_bottom)
  );

  sram_1r1w_64x64 u_top_buffer (
    .clk           (step_clock),
    .read_enable   (valid_3),
    .read_address  (beat_3),
    .read_data     (top_read),
    .write_enable  (diff_valid),
    .write_address (diff_beat),
    .write_data    (diff_middle)
  );

  // --------------------------------------------------------------------------
  // Halo publish, held for the line
  // --------------------------------------------------------------------------

  always_ff @(posedge halo_clock) begin
    halo_diff_out <= diff_bottom[31:0];
  end

  assign diff_busy = valid_1 | valid_2 | valid_3 | valid_4 | diff_valid;

endmodule
