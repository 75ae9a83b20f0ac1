// ============================================================================
// lane_packer.sv : candidate records, FIFO and hold request
// ============================================================================

module lane_packer
  import rdc_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    advance,
  input  logic                    scan_en,
  input  logic [2:0]              lane_index,

  input  logic [3:0]              detect_hit,
  input  logic [15:0]             detect_line,
  input  logic [5:0]              detect_beat,
  input  logic [4*FILTERS-1:0]    detect_mask,
  input  logic [67:0]             detect_magnitude,
  input  logic [63:0]             detect_centre,

  output logic                    cand_valid,
  input  logic                    cand_ready,
  output logic [63:0]             cand_data,
  output logic                    hold,
  output logic                    packer_busy
);

  // The hold register, the top's advance register and its distribution
  // register lie between an occupancy and the clock gates. A step taken with
  // 16 entries free can thus be followed by four more of 4 records each
  // before the gates close, which fills the FIFO at most to 32.
  localparam int HOLD_FREE = 16;
  localparam int BANKS     = 4;

  // --------------------------------------------------------------------------
  // Records of the group
  // --------------------------------------------------------------------------

  logic [63:0] record [4];
  logic [10:0] group_column;

  assign group_column = {lane_index, detect_beat, 2'b00};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      record[j]          = '0;
      record[j][10:0]    = group_column + 11'(j + 1);
      record[j][26:11]   = detect_line;
      record[j][27 +: FILTERS] = detect_mask[FILTERS*j +: FILTERS];
      record[j][47:31]   = detect_magnitude[17*j +: 17];
      record[j][63:48]   = detect_centre[16*j +: 16];
    end
  end

  // --------------------------------------------------------------------------
  // Write side, on steps
  // --------------------------------------------------------------------------

  // Hits are packed in column order to consecutive FIFO positions. Position
  // p lies in bank p mod 4, so each bank takes at most one record a step.
  logic [5:0]  write_pointer;
  logic [1:0]  rank  [4];
  logic [2:0]  count;
  logic [1:0]  offset      [BANKS];
  logic [2:0]  bank_row    [BANKS];
  logic        bank_write  [BANKS];
  logic [63:0] bank_data   [BANKS];

  always_comb begin
    rank[0] = 2'd0;
    for (int j = 1; j < 4; j++)
      rank[j] = rank[j - 1] + 2'(detect_hit[j - 1]);
    count = 3'(rank[3]) + 3'(detect_hit[3]);
  end

  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      offset[i]     = 2'(i) - write_pointer[1:0];
      bank_write[i] = 3'(offset[i]) < count;
      bank_row[i]   = write_pointer[4:2] + 3'(2'(i) < write_pointer[1:0]);
      bank_data[i]  = '0;
      for (int j = 0; j < 4; j++)
        if (detect_hit[j] && rank[j] == offset[i])
          bank_data[i] = bank_data[i] | record[j];
    end
  end

  logic step_enable;
  logic step_clock;

  assign step_enable = advance | ~rst_n;

  clock_gate u_step_gate (
    .clk         (clk_core),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gclk        (step_clock)
  );

  always_ff @(posedge step_clock) begin
    if (!rst_n)
      write_pointer <= 6'd0;
    else
      write_pointer <= write_pointer + 6'(count);
  end

  logic [63:0] entry [FIFO_DEPTH];

  for (genvar position = 0; position < FIFO_DEPTH; position++) begin : g_entry
    logic        entry_enable;
    logic        entry_clock;
    logic [63:0] stored;

    assign entry_enable = (advance & bank_write[position % BANKS] & (bank_row[position % BANKS] == 3'(position / BANKS))) | ~rst_n;

    clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= bank_data[position % BANKS];
    end

    assign entry[position] = stored;
  end

  // --------------------------------------------------------------------------
  // Read side, on the free clock
  // --------------------------------------------------------------------------

  logic [5:0] read_pointer;
  logic [5:0] occupancy;
  logic       fifo_empty;
  logic       load;
  logic       output_enable;
  logic       output_clock;

  assign occupancy     = write_pointer - read_pointer;
  assign fifo_empty    = occupancy == 6'd0;
  assign load          = ~fifo_empty & (~cand_valid | cand_ready);
  assign output_enable = load | ~rst_n;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_pointer <= 6'd0;
      cand_valid   <= 1'b0;
      hold         <= 1'b0;
    end
    else begin
      read_pointer <= read_pointer + 6'(load);
      cand_valid   <= load | (cand_valid & ~cand_ready);
      hold         <= 7'(FIFO_DEPTH) - 7'(occupancy) < 7'(HOLD_FREE);
    end
  end

  clock_gate u_output_gate (
    .clk         (clk_core),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gclk        (output_clock)
  );

  always_ff @(posedge output_clock) begin
    cand_data <= entry[read_pointer[4:0]];
  end

  assign packer_busy = ~fifo_empty | cand_valid;

endmodule
