// ============================================================================
// lane_register.sv : bilinear sub-pixel registration of the reference
// ============================================================================

module lane_register (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic [47:0] beat_img,
  input  logic [39:0] beat_ref,
  input  logic [3:0]  beat_clear,
  input  logic [1:0]  beat_class,
  input  logic [5:0]  cfg_fx,
  input  logic [5:0]  cfg_fy,
  input  logic [2:0]  lane_index,
  input  logic [9:0]  halo_ref_in,
  output logic [9:0]  halo_ref_out,
  output logic        entry_valid,
  output logic [15:0] entry_line,
  output logic [5:0]  entry_beat,
  output logic        reg_valid,
  output logic [15:0] reg_line,
  output logic [5:0]  reg_beat,
  output logic [47:0] reg_q,
  output logic [47:0] reg_img,
  output logic [3:0]  reg_clear,
  output logic [1:0]  reg_class,
  output logic        register_busy
);

  typedef struct packed {
    logic [47:0] image;
    logic [3:0]  clear;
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
  // Position of the arriving beat
  // ==========================================================================

  logic [5:0]  next_beat;
  logic [15:0] next_line;
  logic        next_line_zero;
  logic [5:0]  position_beat;
  logic [15:0] position_line;
  logic        position_line_zero;

  assign position_beat      = beat_first ? 6'd0 : next_beat;
  assign position_line      = beat_first ? 16'd0 : next_line;
  assign position_line_zero = beat_first | next_line_zero;

  always_ff @(posedge step_clock) begin
    if (!rst_n) begin
      next_beat      <= 6'd0;
      next_line      <= 16'd0;
      next_line_zero <= 1'b1;
    end
    else if (beat_valid) begin
      next_beat <= position_beat + 6'd1;
      if (position_beat == 6'd63) begin
        next_line      <= position_line + 16'd1;
        next_line_zero <= 1'b0;
      end
      else begin
        next_line      <= position_line;
        next_line_zero <= position_line_zero;
      end
    end
  end

  // ==========================================================================
  // Pending beat
  // ==========================================================================

  // A beat waits here for the next beat of its line, which supplies its east
  // column. Beat 63 takes the halo pixel instead and moves on at the next step.
  logic        pending_valid;
  logic        pending_fresh;
  logic [39:0] pending_ref;
  logic [49:0] pending_above;
  logic [5:0]  pending_beat;
  logic        pending_line_zero;
  beat_info_t  pending_info;
  logic        push;

  assign push = pending_valid & (beat_valid | (pending_beat == 6'd63));

  always_ff @(posedge step_clock) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_fresh <= 1'b0;
    end
    else begin
      pending_fresh <= beat_valid;
      if (beat_valid)
        pending_valid <= 1'b1;
      else if (push)
        pending_valid <= 1'b0;
    end
  end

  logic pending_clock;

  clock_gate u_pending_gate (
    .clk         (clk_core),
    .enable      ((advance & beat_valid) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_ref          <= beat_ref;
    pending_beat         <= position_beat;
    pending_line_zero    <= position_line_zero;
    pending_info.image   <= beat_img;
    pending_info.clear   <= beat_clear;
    pending_info.pattern <= beat_class;
    pending_info.line    <= position_line;
    pending_info.beat    <= position_beat;
  end

  assign entry_valid = pending_fresh;
  assign entry_line  = pending_info.line;
  assign entry_beat  = pending_beat;

  // ==========================================================================
  // Halo pixel
  // ==========================================================================

  // Published when beat 0 arrives and taken from the east neighbour when beat
  // 32 arrives, so the value has been stable for 30 steps and is used before
  // the neighbour's next beat 0.
  logic [9:0] halo_east;
  logic [9:0] east_column;
  logic       lane_east_edge;

  assign lane_east_edge = (lane_index == 3'd7);
  assign east_column    = lane_east_edge ? pending_ref[39:30] : halo_east;

  always_ff @(posedge step_clock) begin
    if (beat_valid && position_beat == 6'd0)
      halo_ref_out <= beat_ref[9:0];
    if (beat_valid && position_beat == 6'd32)
      halo_east <= halo_ref_in;
  end

  // ==========================================================================
  // Previous reference line
  // ==========================================================================

  // The word of beat b is read when beat b arrives and rewritten one step
  // later, so a read and a write never meet on one address. Word 63 also keeps
  // the line's column 256 for the line below.
  logic        line_read_enable;
  logic [63:0] line_read_data;
  logic        line_write_enable;
  logic [63:0] line_write_data;
  logic [49:0] above_word;

  assign line_read_enable  = rst_n & beat_valid & ~position_line_zero;
  assign line_write_enable = rst_n & pending_fresh;
  assign line_write_data   = {14'd0, east_column, pending_ref};

  sram_1r1w_64x64 u_line_buffer (
    .clk           (step_clock),
    .read_enable   (line_read_enable),
    .read_address  (position_beat),
    .read_data     (line_read_data),
    .write_enable  (line_write_enable),
    .write_address (pending_beat),
    .write_data    (line_write_data)
  );

  logic above_clock;

  clock_gate u_above_gate (
    .clk         (clk_core),
    .enable      ((advance & pending_fresh) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (above_clock)
  );

  always_ff @(posedge above_clock) begin
    pending_above <= line_read_data[49:0];
  end

  assign above_word = pending_fresh ? line_read_data[49:0] : pending_above;

  // ==========================================================================
  // Window columns
  // ==========================================================================

  logic        window_valid;
  logic [39:0] window_current;
  logic [9:0]  window_current_east;
  logic [39:0] window_above;
  logic [9:0]  window_above_east;
  logic        window_read_east;
  beat_info_t  window_info;
  logic [9:0]  current_east;

  assign current_east = (pending_beat == 6'd63) ? east_column : beat_ref[9:0];

  always_ff @(posedge step_clock) begin
    if (!rst_n)
      window_valid <= 1'b0;
    else
      window_valid <= push;
  end

  logic window_clock;

  clock_gate u_window_gate (
    .clk         (clk_core),
    .enable      ((advance & push) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (window_clock)
  );

  // At line 0 the line above is the current line.
  always_ff @(posedge window_clock) begin
    window_current      <= pending_ref;
    window_current_east <= current_east;
    window_info         <= pending_info;
    window_read_east    <= (pending_beat != 6'd63) & ~pending_line_zero;
    if (pending_line_zero) begin
      window_above      <= pending_ref;
      window_above_east <= current_east;
    end
    else begin
      window_above      <= above_word[39:0];
      window_above_east <= above_word[49:40];
    end
  end

  // ==========================================================================
  // Column differences
  // ==========================================================================

  // The line-buffer read of the next beat lands in this step and gives the
  // east column of the line above.
  logic [9:0]         above_east;
  logic [4:0][9:0]    current_columns;
  logic [4:0][9:0]    above_columns;
  logic               difference_valid;
  logic [3:0][9:0]    difference_current;
  logic [3:0][9:0]    difference_above;
  logic [3:0][10:0]   difference_current_step;
  logic [3:0][10:0]   difference_above_step;
  beat_info_t         difference_info;

  assign above_east      = window_read_east ? line_read_data[9:0] : window_above_east;
  assign current_columns = {window_current_east, window_current};
  assign above_columns   = {above_east, window_above};

  always_ff @(posedge step_clock) begin
    if (!rst_n)
      difference_valid <= 1'b0;
    else
      difference_valid <= window_valid;
  end

  always_ff @(posedge step_clock) begin
    difference_info    <= window_info;
    difference_current <= window_current;
    difference_above   <= window_above;
    for (int p = 0; p < 4; p++) begin
      difference_current_step[p] <= {1'b0, current_columns[p + 1]} - {1'b0, current_columns[p]};
      difference_above_step[p]   <= {1'b0, above_columns[p + 1]} - {1'b0, above_columns[p]};
    end
  end

  // ==========================================================================
  // Horizontal interpolation, partial products
  // ==========================================================================

  // h = P * 64 + (P_east - P) * fx, with fx split into two 3-bit digits
  logic               horizontal_valid;
  logic [3:0][17:0]   horizontal_current_low;
  logic [3:0][13:0]   horizontal_current_high;
  logic [3:0][17:0]   horizontal_above_low;
  logic [3:0][13:0]   horizontal_above_high;
  beat_info_t         horizontal_info;
  logic signed [3:0]  fx_low;
  logic signed [3:0]  fx_high;

  assign fx_low  = signed'({1'b0, cfg_fx[2:0]});
  assign fx_high = signed'({1'b0, cfg_fx[5:3]});

  always_ff @(posedge step_clock) begin
    if (!rst_n)
      horizontal_valid <= 1'b0;
    else
      horizontal_valid <= difference_valid;
  end

  always_ff @(posedge step_clock) begin
    horizontal_info <= difference_info;
    for (int p = 0; p < 4; p++) begin
      horizontal_current_low[p]  <= signed'({2'b00, difference_current[p], 6'd0})
                                    + signed'(difference_current_step[p]) * fx_low;
      horizontal_current_high[p] <= signed'(difference_current_step[p]) * fx_high;
      horizontal_above_low[p]    <= signed'({2'b00, difference_above[p], 6'd0})
                                    + signed'(difference_above_step[p]) * fx_low;
      horizontal_above_high[p]   <= signed'(difference_above_step[p]) * fx_high;
    end
  end

  // ==========================================================================
  // Horizontal interpolation, sums
  // ==========================================================================

  logic               vertical_input_valid;
  logic [3:0][16:0]   horizontal_current;
  logic [3:0][17:0]   horizontal_step;
  beat_info_t         vertical_input_info;
  logic [3:0][17:0]   current_sum;
  logic [3:0][17:0]   above_sum;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      current_sum[p] = signed'(horizontal_current_low[p]) + signed'({{1{horizontal_current_high[p][13]}}, horizontal_current_high[p], 3'd0});
      above_sum[p]   = signed'(horizontal_above_low[p]) + signed'({{1{horizontal_above_high[p][13]}}, horizontal_above_high[p], 3'd0});
    end
  end

  always_ff @(posedge step_clock) begin
    if (!rst_n)
      vertical_input_valid <= 1'b0;
    else
      vertical_input_valid <= horizontal_valid;
  end

  always_ff @(posedge step_clock) begin
    vertical_input_info <= horizontal_info;
    for (int p = 0; p < 4; p++) begin
      horizontal_current[p] <= current_sum[p][16:0];
      horizontal_step[p]    <= signed'(above_sum[p]) - signed'(current_sum[p]);
    end
  end

  // ==========================================================================
  // Vertical interpolation, partial products
  // ==========================================================================

  // v = h0 * 64 + (h1 - h0) * fy + 512, with fy split into two 3-bit digits
  logic               vertical_valid;
  logic [3:0][24:0]   vertical_low;
  logic [3:0][21:0]   vertical_high;
  beat_info_t         vertical_info;
  logic signed [3:0]  fy_low;
  logic signed [3:0]  fy_high;

  assign fy_low  = signed'({1'b0, cfg_fy[2:0]});
  assign fy_high = signed'({1'b0, cfg_fy[5:3]});

  always_ff @(posedge step_clock) begin
    if (!rst_n)
      vertical_valid <= 1'b0;
    else
      vertical_valid <= vertical_input_valid;
  end

  always_ff @(posedge step_clock) begin
    vertical_info <= vertical_input_info;
    for (int p = 0; p < 4; p++) begin
      vertical_low[p]  <= signed'({2'b00, horizontal_current[p], 6'd0})
                          + signed'(horizontal_step[p]) * fy_low
                          + 25'sd512;
      vertical_high[p] <= signed'(horizontal_step[p]) * fy_high;
    end
  end

  // ==========================================================================
  // Registered reference
  // ==========================================================================

  logic [3:0][25:0] vertical_sum;

  always_comb begin
    for (int p = 0; p < 4; p++)
      vertical_sum[p] = signed'({vertical_low[p][24], vertical_low[p]}) + signed'({vertical_high[p][21], vertical_high[p], 3'd0});
  end

  always_ff @(posedge step_clock) begin
    if (!rst_n)
      reg_valid <= 1'b0;
    else
      reg_valid <= vertical_valid;
  end

  always_ff @(posedge step_clock) begin
    reg_line  <= vertical_info.line;
    reg_beat  <= vertical_info.beat;
    reg_img   <= vertical_info.image;
    reg_clear <= vertical_info.clear;
    reg_class <= vertical_info.pattern;
    for (int p = 0; p < 4; p++)
      reg_q[12 * p +: 12] <= vertical_sum[p][21:10];
  end

  assign register_busy = pending_valid | window_valid | difference_valid | horizontal_valid
                         | vertical_input_valid | vertical_valid | reg_valid;

endmodule
