// ============================================================================
// lane_detect.sv : 3x3 windows and detection filters
// ============================================================================

module lane_detect
  import rdc_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    advance,
  input  logic                    scan_en,
  input  logic [2:0]              lane_index,

  input  logic                    diff_valid,
  input  logic [15:0]             diff_line,
  input  logic [5:0]              diff_beat,
  input  logic [63:0]             diff_top,
  input  logic [63:0]             diff_middle,
  input  logic [63:0]             diff_bottom,
  input  logic [31:0]             halo_diff_in,
  input  logic [20*FILTERS-1:0]   cfg_threshold,

  output logic [3:0]              detect_hit,
  output logic [15:0]             detect_line,
  output logic [5:0]              detect_beat,
  output logic [4*FILTERS-1:0]    detect_mask,
  output logic [67:0]             detect_magnitude,
  output logic [63:0]             detect_centre,
  output logic                    detect_busy
);

  // The east neighbour publishes its columns 0 and 1 at beat 0 and replaces
  // them at the next line's beat 0. Sampling at beat 32 of the same line
  // leaves 32 steps on either side of the two channel registers.
  localparam logic [5:0] HALO_SAMPLE_BEAT = 6'd32;

  // --------------------------------------------------------------------------
  // Step clocks
  // --------------------------------------------------------------------------

  logic step_enable;
  logic step_clock;
  logic halo_enable;
  logic halo_clock;
  logic held_enable;
  logic held_clock;
  logic beat_valid;

  assign step_enable = advance | ~rst_n;

  clock_gate u_step_gate (
    .clk         (clk_core),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gclk        (step_clock)
  );

  assign halo_enable = (advance & diff_valid & (diff_beat == HALO_SAMPLE_BEAT)) | ~rst_n;

  clock_gate u_halo_gate (
    .clk         (clk_core),
    .enable      (halo_enable),
    .test_enable (scan_en),
    .gclk        (halo_clock)
  );

  assign held_enable = (advance & beat_valid) | ~rst_n;

  clock_gate u_held_gate (
    .clk         (clk_core),
    .enable      (held_enable),
    .test_enable (scan_en),
    .gclk        (held_clock)
  );

  // --------------------------------------------------------------------------
  // East halo columns of the last three lines
  // --------------------------------------------------------------------------

  logic [31:0] halo_top;
  logic [31:0] halo_middle;
  logic [31:0] halo_bottom;

  always_ff @(posedge halo_clock) begin
    halo_bottom <= halo_diff_in;
    halo_middle <= halo_bottom;
    halo_top    <= halo_middle;
  end

  // --------------------------------------------------------------------------
  // Top plus bottom of each column
  // --------------------------------------------------------------------------

  // A window sum is split into two-input adds, one level a stage. The middle
  // line is kept apart from the sum of the top and bottom lines, because the
  // point and horizontal filters weigh it on its own.
  logic [15:0]         beat_line;
  logic [5:0]          beat_number;
  logic signed [16:0]  beat_outer  [4];
  logic signed [15:0]  beat_centre [4];
  logic signed [16:0]  halo_outer  [2];
  logic signed [15:0]  halo_centre [2];

  always_ff @(posedge step_clock) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= diff_valid;
  end

  always_ff @(posedge step_clock) begin
    beat_line   <= diff_line;
    beat_number <= diff_beat;
    for (int c = 0; c < 4; c++) begin
      beat_outer[c]  <= 17'($signed(diff_top[16*c +: 16])) + 17'($signed(diff_bottom[16*c +: 16]));
      beat_centre[c] <= $signed(diff_middle[16*c +: 16]);
    end
    for (int c = 0; c < 2; c++) begin
      halo_outer[c]  <= 17'($signed(halo_top[16*c +: 16])) + 17'($signed(halo_bottom[16*c +: 16]));
      halo_centre[c] <= $signed(halo_middle[16*c +: 16]);
    end
  end

  // --------------------------------------------------------------------------
  // Held beat, completed by the next beat or by the halo
  // --------------------------------------------------------------------------

  logic                held_pending;
  logic                held_last;
  logic [15:0]         held_line;
  logic [5:0]          held_beat;
  logic signed [16:0]  held_outer  [4];
  logic signed [15:0]  held_centre [4];

  always_ff @(posedge held_clock) begin
    held_last <= beat_number == 6'(LINE_BEATS - 1);
    held_line <= beat_line;
    held_beat <= beat_number;
    for (int c = 0; c < 4; c++) begin
      held_outer[c]  <= beat_outer[c];
      held_centre[c] <= beat_centre[c];
    end
  end

  logic                complete_inner;
  logic                complete_edge;
  logic                window_line;
  logic                east_lane;
  logic [3:0]          window_open;
  logic signed [16:0]  group_outer  [6];
  logic signed [15:0]  group_centre [6];

  // The group of a line's last beat needs no further beat, so it completes
  // at the next step even when that step is empty.
  assign complete_inner = held_pending & beat_valid & ~held_last;
  assign complete_edge  = held_pending & held_last;
  assign window_line    = held_line >= 16'd2;
  assign east_lane      = lane_index == 3'd7;

  always_comb begin
    for (int i = 0; i < 4; i++)
      window_open[i] = (complete_inner | complete_edge) & window_line;
    if (complete_edge & east_lane) begin
      window_open[2] = 1'b0;
      window_open[3] = 1'b0;
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      group_outer[c]  = held_outer[c];
      group_centre[c] = held_centre[c];
    end
    for (int c = 0; c < 2; c++) begin
      if (held_last) begin
        group_outer[4 + c]  = halo_outer[c];
        group_centre[4 + c] = halo_centre[c];
      end
      else begin
        group_outer[4 + c]  = beat_outer[c];
        group_centre[4 + c] = beat_centre[c];
      end
    end
  end

  always_ff @(posedge step_clock) begin
    if (!rst_n)
      held_pending <= 1'b0;
    else if (beat_valid)
      held_pending <= 1'b1;
    else if (complete_edge)
      held_pending <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // West plus east neighbours of each centre
  // --------------------------------------------------------------------------

  logic [3:0]          open_2;
  logic [15:0]         line_2;
  logic [5:0]          beat_2;
  logic signed [17:0]  side_outer_2  [4];
  logic signed [16:0]  side_centre_2 [4];
  logic signed [16:0]  outer_2       [4];
  logic signed [15:0]  centre_2      [4];

  always_ff @(posedge step_clock) begin
    if (!rst_n)
      open_2 <= 4'd0;
    else
      open_2 <= window_open;
  end

  always_ff @(posedge step_clock) begin
    line_2 <= held_line - 16'd1;
    beat_2 <= held_beat;
    for (int i = 0; i < 4; i++) begin
      side_outer_2[i]  <= 18'(group_outer[i]) + 18'(group_outer[i + 2]);
      side_centre_2[i] <= 17'(group_centre[i]) + 17'(group_centre[i + 2]);
      outer_2[i]       <= group_outer[i + 1];
      centre_2[i]      <= group_centre[i + 1];
    end
  end

  // --------------------------------------------------------------------------
  // Row and column totals
  // --------------------------------------------------------------------------

  // Rows: outer is the top and bottom rows, centre the middle row. Point is
  // 8 w(0,0) less the rest of the middle row.
  logic [3:0]          open_3;
  logic [15:0]         line_3;
  logic [5:0]          beat_3;
  logic signed [18:0]  rows_outer_3   [4];
  logic signed [17:0]  row_centre_3   [4];
  logic signed [19:0]  point_3        [4];
  logic signed [17:0]  column_3       [4];
  logic signed [18:0]  side_columns_3 [4];
  logic signed [15:0]  centre_3       [4];

  always_ff @(posedge step_clock) begin
    if (!rst_n)
      open_3 <= 4'd0;
    else
      open_3 <= open_2;
  end

  always_ff @(posedge step_clock) begin
    line_3 <= line_2;
    beat_3 <= beat_2;
    for (int i = 0; i < 4; i++) begin
      rows_outer_3[i]   <= 19'(side_outer_2[i]) + 19'(outer_2[i]);
      row_centre_3[i]   <= 18'(side_centre_2[i]) + 18'(centre_2[i]);
      point_3[i]        <= (20'(centre_2[i]) <<< 3) - 20'(side_centre_2[i]);
      column_3[i]       <= 18'(outer_2[i]) + 18'(centre_2[i]);
      side_columns_3[i] <= 19'(side_outer_2[i]) + 19'(side_centre_2[i]);
      centre_3[i]       <= centre_2[i];
    end
  end

  // --------------------------------------------------------------------------
  // Filter responses
  // --------------------------------------------------------------------------

  logic [3:0]          open_4;
  logic [15:0]         line_4;
  logic [5:0]          beat_4;
  logic signed [15:0]  centre_4   [4];
  logic signed [20:0]  response_4 [4][FILTERS];

  always_ff @(posedge step_clock) begin
    if (!rst_n)
      open_4 <= 4'd0;
    else
      open_4 <= open_3;
  end

  always_ff @(posedge step_clock) begin
    line_4 <= line_3;
    beat_4 <= beat_3;
    for (int i = 0; i < 4; i++) begin
      centre_4[i] <= centre_3[i];
      for (int f = 0; f < FILTERS; f++) begin
        case (f)
          0:       response_4[i][f] <= 21'(row_centre_3[i]) + 21'(rows_outer_3[i]);
          1:       response_4[i][f] <= 21'(point_3[i]) - 21'(rows_outer_3[i]);
          2:       response_4[i][f] <= (21'(row_centre_3[i]) <<< 1) - 21'(rows_outer_3[i]);
          default: response_4[i][f] <= (21'(column_3[i]) <<< 1) - 21'(side_columns_3[i]);
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Magnitudes and threshold hits
  // --------------------------------------------------------------------------

  // Every response is below 2^19 in magnitude, so 19 bits hold |F| exactly.
  // The hit test runs beside the negation on the ones' complement, since for
  // a negative F, |F| > T is the same as ~F >= T.
  logic [FILTERS-1:0]  hits_5      [4];
  logic [15:0]         line_5;
  logic [5:0]          beat_5;
  logic signed [15:0]  centre_5    [4];
  logic [18:0]         magnitude_5 [4][FILTERS];
  logic [19:0]         folded      [4][FILTERS];
  logic [19:0]         threshold   [FILTERS];

  always_comb begin
    for (int f = 0; f < FILTERS; f++)
      threshold[f] = cfg_threshold[20*f +: 20];
    for (int i = 0; i < 4; i++)
      for (int f = 0; f < FILTERS; f++)
        folded[i][f] = response_4[i][f][19:0] ^ {20{response_4[i][f][20]}};
  end

  always_ff @(posedge step_clock) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++)
        hits_5[i] <= '0;
    end
    else begin
      for (int i = 0; i < 4; i++)
        for (int f = 0; f < FILTERS; f++)
          hits_5[i][f] <= open_4[i] & ((folded[i][f] > threshold[f]) | (response_4[i][f][20] & (folded[i][f] == threshold[f])));
    end
  end

  always_ff @(posedge step_clock) begin
    line_5 <= line_4;
    beat_5 <= beat_4;
    for (int i = 0; i < 4; i++) begin
      centre_5[i] <= centre_4[i];
      for (int f = 0; f < FILTERS; f++) begin
        if (response_4[i][f][20])
          magnitude_5[i][f] <= 19'(-response_4[i][f]);
        else
          magnitude_5[i][f] <= response_4[i][f][18:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Largest magnitude and record fields
  // --------------------------------------------------------------------------

  // Every pair is compared at once. A filter wins when no other beats it,
  // and a tie goes to the lower index, so exactly one wins.
  logic [18:0] largest  [4];
  logic [3:0]  hits_any;
  logic        wins;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      hits_any[i] = |hits_5[i];
      largest[i]  = '0;
      for (int f = 0; f < FILTERS; f++) begin
        wins = 1'b1;
        for (int g = 0; g < FILTERS; g++) begin
          if (g < f && magnitude_5[i][g] >= magnitude_5[i][f])
            wins = 1'b0;
          if (g > f && magnitude_5[i][g] > magnitude_5[i][f])
            wins = 1'b0;
        end
        if (wins)
          largest[i] = largest[i] | magnitude_5[i][f];
      end
    end
  end

  always_ff @(posedge step_clock) begin
    if (!rst_n)
      detect_hit <= 4'd0;
    else
      detect_hit <= hits_any;
  end

  always_ff @(posedge step_clock) begin
    detect_line <= line_5;
    detect_beat <= beat_5;
    for (int i = 0; i < 4; i++) begin
      detect_mask[FILTERS*i +: FILTERS] <= hits_5[i];
      detect_magnitude[17*i +: 17]       <= largest[i][18:2];
      detect_centre[16*i +: 16]          <= centre_5[i];
    end
  end

  assign detect_busy = beat_valid | held_pending | (|open_2) | (|open_3) | (|open_4) | (|hits_any) | (|detect_hit);

endmodule
