// ============================================================================
// lane_background.sv : block ratios, grid update and line gains
// ============================================================================

module lane_background (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic [3:0]  cfg_block_shift,
  input  logic [6:0]  cfg_block_rows,
  input  logic [3:0]  cfg_k,
  input  logic [15:0] cfg_nmin,
  input  logic [15:0] cfg_init_gain,
  input  logic        cfg_grid_seed,
  input  logic        cfg_reverse,
  input  logic        entry_valid,
  input  logic [15:0] entry_line,
  input  logic [5:0]  entry_beat,
  input  logic        reg_valid,
  input  logic [15:0] reg_line,
  input  logic [5:0]  reg_beat,
  input  logic [47:0] reg_q,
  input  logic [47:0] reg_img,
  input  logic [3:0]  reg_clear,
  input  logic        register_busy,
  input  logic [15:0] halo_gain_west_in,
  input  logic [15:0] halo_gain_east_in,
  output logic [15:0] halo_gain_west_out,
  output logic [15:0] halo_gain_east_out,
  output logic [15:0] gain_low,
  output logic [15:0] gain_high,
  output logic        front_busy
);

  typedef struct packed {
    logic [25:0] image_total;
    logic [25:0] reference_total;
    logic [14:0] clear_total;
  } block_sum_t;

  typedef struct packed {
    logic [25:0] image_total;
    logic [25:0] reference_total;
    logic        enough;
  } block_total_t;

  typedef enum logic [1:0] {
    UPDATE_IDLE,
    UPDATE_START,
    UPDATE_DIVIDE,
    UPDATE_ADD
  } update_state_t;

  // ==========================================================================
  // Geometry
  // ==========================================================================

  logic [9:0] line_mask;
  logic [9:0] half_block;
  logic [9:0] block_height;
  logic [5:0] last_row;
  logic [5:0] first_grid_row;

  assign block_height   = 10'd1 << cfg_block_shift;
  assign line_mask      = block_height - 10'd1;
  assign half_block     = block_height >> 1;
  assign last_row       = 6'(cfg_block_rows - 7'd1);
  assign first_grid_row = cfg_reverse ? last_row : 6'd0;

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
  // Swath start
  // ==========================================================================

  // The start sequence counts steps from the first beat: grid row g(0) is read
  // in steps 0 to 3 (cell 15 first), its edge cells are published in steps 1
  // and 2, and the neighbours' cells are taken in steps 9 and 10, 8 steps after
  // they were published. The first beat reaches the gain stage at step 10.
  logic       swath_start;
  logic [3:0] start_step;

  assign swath_start = beat_valid & beat_first;

  always_ff @(posedge step_clock) begin
    if (!rst_n)
      start_step <= 4'd0;
    else if (swath_start)
      start_step <= 4'd1;
    else if (start_step == 4'd10)
      start_step <= 4'd0;
    else if (start_step != 4'd0)
      start_step <= start_step + 4'd1;
  end

  // ==========================================================================
  // Line schedule
  // ==========================================================================

  // Events are keyed on the beat that arrived at the previous step: the phase
  // of the next line at beat 2, a grid-row shift one step after beat 3, the line gains of
  // the next line from beat 16, their edge cells published at beat 40 and the
  // neighbours' cells taken at beat 48.
  logic       at_beat_2;
  logic       at_beat_3;
  logic       at_beat_16;
  logic       at_beat_40;
  logic       at_beat_48;
  logic [9:0] next_phase;
  logic [9:0] line_phase;
  logic       row_shift;
  logic [5:0] row_index;
  logic [5:0] next_grid_row;
  logic [5:0] shift_grid_row;
  logic       shift_loads;
  logic       shift_now;

  assign at_beat_2  = entry_valid & (entry_beat == 6'd2);
  assign at_beat_3  = entry_valid & (entry_beat == 6'd3);
  assign at_beat_16 = entry_valid & (entry_beat == 6'd16);
  assign at_beat_40 = entry_valid & (entry_beat == 6'd40);
  assign at_beat_48 = entry_valid & (entry_beat == 6'd48);

  // wy of line y + 1 is (y + 1 + H/2) mod H. A new row pair starts where it is 0.
  assign next_phase    = (entry_line[9:0] + 10'd1 + half_block) & line_mask;
  assign next_grid_row = cfg_reverse ? (last_row - row_index - 6'd1) : (row_index + 6'd1);

  always_ff @(posedge step_clock) begin
    if (at_beat_2) begin
      line_phase     <= next_phase;
      row_shift      <= (next_phase == 10'd0);
      shift_loads    <= (row_index != last_row);
      shift_grid_row <= next_grid_row;
    end
  end

  // The shift strobe is a register because it selects all 256 bits of row a.
  always_ff @(posedge step_clock) begin
    if (!rst_n)
      shift_now <= 1'b0;
    else
      shift_now <= at_beat_3 & row_shift;
  end

  always_ff @(posedge step_clock) begin
    if (!rst_n)
      row_index <= 6'd0;
    else if (swath_start)
      row_index <= 6'd0;
    else if (shift_now && shift_loads)
      row_index <= row_index + 6'd1;
  end

  // ==========================================================================
  // Grid row loads
  // ==========================================================================

  // A load reads the four words of one grid row in the order 3, 0, 1, 2. When
  // the swath seeds from G0 the SRAM is not read and every cell loads G0.
  logic        load_first;
  logic        load_active;
  logic [1:0]  load_word;
  logic [5:0]  load_grid_row;
  logic        load_both;
  logic        read_request;
  logic [7:0]  read_address;
  logic        data_valid;
  logic [1:0]  data_word;
  logic        data_both;
  logic [63:0] grid_read_data;
  logic [63:0] row_data;

  assign load_first   = swath_start | (shift_now & shift_loads);
  assign read_request = load_first | load_active;
  assign read_address = load_first ? {(swath_start ? first_grid_row : shift_grid_row), 2'd3}
                                   : {load_grid_row, load_word};

  always_ff @(posedge step_clock) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_word   <= 2'd0;
      data_valid  <= 1'b0;
    end
    else begin
      data_valid <= read_request;
      if (load_first) begin
        load_active <= 1'b1;
        load_word   <= 2'd0;
      end
      else if (load_active) begin
        load_active <= (load_word != 2'd2);
        load_word   <= load_word + 2'd1;
      end
    end
  end

  always_ff @(posedge step_clock) begin
    if (load_first) begin
      load_grid_row <= swath_start ? first_grid_row : shift_grid_row;
      load_both     <= swath_start;
    end
    data_word <= load_first ? 2'd3 : load_word;
    data_both <= load_first ? swath_start : load_both;
  end

  assign row_data = cfg_grid_seed ? {4{cfg_init_gain}} : grid_read_data;

  // ==========================================================================
  // Grid-row registers
  // ==========================================================================

  // Row a and row b hold G(ra) and G(rb) of the line whose gains are being
  // computed. A shift copies b to a before the next row arrives in b.
  logic [15:0][15:0] row_a;
  logic [15:0][15:0] row_b;
  logic              row_a_clock;
  logic              row_b_clock;

  clock_gate u_row_a_gate (
    .clk         (clk_core),
    .enable      ((advance & (shift_now | (data_valid & data_both))) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (row_a_clock)
  );

  clock_gate u_row_b_gate (
    .clk         (clk_core),
    .enable      ((advance & data_valid) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (row_b_clock)
  );

  // Word writes use constant selects. Yosys writes a variable part-select on
  // the left as an out-of-range indexed select that Verilator reads wrongly.
  always_ff @(posedge row_a_clock) begin
    if (shift_now)
      row_a <= row_b;
    else
      for (int word = 0; word < 4; word++)
        if (data_word == 2'(word))
          row_a[4 * word +: 4] <= row_data;
  end

  always_ff @(posedge row_b_clock) begin
    for (int word = 0; word < 4; word++)
      if (data_word == 2'(word))
        row_b[4 * word +: 4] <= row_data;
  end

  // ==========================================================================
  // Line gains
  // ==========================================================================

  // V(j) = Ga + (((Gb - Ga) w + H) >> (b + 1)) with w = 2 wy + 1, one cell
  // per step. w is split into four digits of 3, 3, 3 and 2 bits.
  logic              line_gain_active;
  logic [3:0]        line_gain_cell;
  logic [10:0]       line_weight;
  logic              select_valid;
  logic [15:0]       select_low;
  logic [15:0]       select_high;
  logic              slope_valid;
  logic [15:0]       slope_base;
  logic [16:0]       slope_step;
  logic              digit_valid;
  logic [15:0]       digit_base;
  logic [3:0][19:0]  digit_product;
  logic              pair_valid;
  logic [15:0]       pair_base;
  logic [24:0]       pair_low;
  logic [22:0]       pair_high;
  logic              total_valid;
  logic [15:0]       total_base;
  logic [28:0]       total;
  logic [15:0]       total_shifted;
  logic [15:0]       line_gain;

  always_ff @(posedge step_clock) begin
    if (!rst_n) begin
      line_gain_active <= 1'b0;
      line_gain_cell   <= 4'd0;
      select_valid     <= 1'b0;
      slope_valid      <= 1'b0;
      digit_valid      <= 1'b0;
      pair_valid       <= 1'b0;
      total_valid      <= 1'b0;
    end
    else if (swath_start) begin
      line_gain_active <= 1'b0;
      select_valid     <= 1'b0;
      slope_valid      <= 1'b0;
      digit_valid      <= 1'b0;
      pair_valid       <= 1'b0;
      total_valid      <= 1'b0;
    end
    else begin
      if (at_beat_16) begin
        line_gain_active <= 1'b1;
        line_gain_cell   <= 4'd0;
      end
      else if (line_gain_active) begin
        line_gain_active <= (line_gain_cell != 4'd15);
        line_gain_cell   <= line_gain_cell + 4'd1;
      end
      select_valid <= line_gain_active;
      slope_valid  <= select_valid;
      digit_valid  <= slope_valid;
      pair_valid   <= digit_valid;
      total_valid  <= pair_valid;
    end
  end

  always_ff @(posedge step_clock) begin
    if (at_beat_16)
      line_weight <= {line_phase, 1'b1};
  end

  always_ff @(posedge step_clock) begin
    select_low  <= row_a[line_gain_cell];
    select_high <= row_b[line_gain_cell];
    slope_base  <= select_low;
    slope_step  <= {1'b0, select_high} - {1'b0, select_low};
    digit_base  <= slope_base;
    for (int d = 0; d < 4; d++)
      digit_product[d] <= signed'(slope_step) * signed'({1'b0, 3'(line_weight >> (3 * d))});
    pair_base <= digit_base;
    pair_low   <= signed'({{5{digit_product[0][19]}}, digit_product[0]})
                  + signed'({{2{digit_product[1][19]}}, digit_product[1], 3'd0})
                  + signed'({15'd0, block_height});
    pair_high  <= signed'({{3{digit_product[2][19]}}, digit_product[2]})
                  + signed'({digit_product[3], 3'd0});
    total_base <= pair_base;
    total      <= signed'({{4{pair_low[24]}}, pair_low}) + signed'({pair_high, 6'd0});
  end

  assign total_shifted = 16'(signed'(total) >>> (cfg_block_shift + 4'd1));
  assign line_gain     = total_base + total_shifted;

  // ==========================================================================
  // Next-line gain bank
  // ==========================================================================

  // V(0) to V(15) shift in from the east end. The west and east cells are the
  // neighbours' V(15) and V(0).
  logic [15:0][15:0] next_gain;
  logic [15:0]       next_gain_west;
  logic [15:0]       next_gain_east;
  logic              next_gain_clock;
  logic              start_copy_row;

  assign start_copy_row = (start_step == 4'd5);

  clock_gate u_next_gain_gate (
    .clk         (clk_core),
    .enable      ((advance & (total_valid | start_copy_row)) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (next_gain_clock)
  );

  always_ff @(posedge next_gain_clock) begin
    if (start_copy_row)
      next_gain <= row_a;
    else
      next_gain <= {line_gain, next_gain[15:1]};
  end

  always_ff @(posedge step_clock) begin
    if (at_beat_48) begin
      next_gain_west <= halo_gain_west_in;
      next_gain_east <= halo_gain_east_in;
    end
  end

  // ==========================================================================
  // Gain halo
  // ==========================================================================

  always_ff @(posedge step_clock) begin
    if (start_step == 4'd1)
      halo_gain_east_out <= row_data[63:48];
    else if (at_beat_40)
      halo_gain_east_out <= next_gain[15];
    if (start_step == 4'd2)
      halo_gain_west_out <= row_data[15:0];
    else if (at_beat_40)
      halo_gain_west_out <= next_gain[0];
  end

  // ==========================================================================
  // Current-line gain bank
  // ==========================================================================

  // Cells 0 and 1 are V(jl) and V(jl + 1) of the beat that enters the gain
  // stage of lane_correct at the next step, 4 steps after reg_*. The bank
  // shifts after beats 1, 5, ..., 61 and reloads after beat 63.
  logic [2:0][1:0]   gain_timing;
  logic              gain_shift;
  logic              gain_load;
  logic              start_copy_bank;
  logic              start_west;
  logic              start_east;
  logic [17:0][15:0] current_gain;
  logic              current_gain_clock;

  always_ff @(posedge step_clock) begin
    if (!rst_n)
      gain_timing <= '0;
    else
      gain_timing <= {gain_timing[1:0], {reg_valid & (reg_beat == 6'd63), reg_valid & (reg_beat[1:0] == 2'd1)}};
  end

  assign gain_shift      = gain_timing[2][0];
  assign gain_load       = gain_timing[2][1];
  assign start_copy_bank = (start_step == 4'd6);
  assign start_west      = (start_step == 4'd9);
  assign start_east      = (start_step == 4'd10);

  clock_gate u_current_gain_gate (
    .clk         (clk_core),
    .enable      ((advance & (gain_shift | gain_load | start_copy_bank | start_west | start_east)) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (current_gain_clock)
  );

  always_ff @(posedge current_gain_clock) begin
    if (gain_load || start_copy_bank)
      current_gain <= {next_gain_east, next_gain, next_gain_west};
    else if (gain_shift)
      current_gain[16:0] <= current_gain[17:1];
    else if (start_west)
      current_gain[0] <= halo_gain_west_in;
    else if (start_east)
      current_gain[17] <= halo_gain_east_in;
  end

  assign gain_low  = current_gain[0];
  assign gain_high = current_gain[1];

  // ==========================================================================
  // Block sums
  // ==========================================================================

  logic        beat_sum_valid;
  logic [13:0] beat_image_sum;
  logic [13:0] beat_reference_sum;
  logic [2:0]  beat_count;
  logic        beat_fresh;
  logic        beat_rotate;
  logic        beat_last_line;
  logic        beat_last_block;
  logic [13:0] image_sum;
  logic [13:0] reference_sum;
  logic [2:0]  clear_count;
  logic [9:0]  line_in_block;

  logic [3:0][13:0] clear_image;
  logic [3:0][13:0] clear_reference;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      clear_image[p]     = reg_clear[p] ? {2'b00, reg_img[12 * p +: 12]} : 14'd0;
      clear_reference[p] = reg_clear[p] ? {2'b00, reg_q[12 * p +: 12]} : 14'd0;
    end
  end

  assign image_sum     = clear_image[0] + clear_image[1] + clear_image[2] + clear_image[3];
  assign reference_sum = clear_reference[0] + clear_reference[1] + clear_reference[2] + clear_reference[3];
  assign clear_count   = 3'(reg_clear[0]) + 3'(reg_clear[1]) + 3'(reg_clear[2]) + 3'(reg_clear[3]);

  assign line_in_block = reg_line[9:0] & line_mask;

  always_ff @(posedge step_clock) begin
    if (!rst_n)
      beat_sum_valid <= 1'b0;
    else
      beat_sum_valid <= reg_valid;
  end

  always_ff @(posedge step_clock) begin
    beat_image_sum     <= image_sum;
    beat_reference_sum <= reference_sum;
    beat_count         <= clear_count;
    beat_fresh         <= (line_in_block == 10'd0) & (reg_beat[1:0] == 2'd0);
    beat_rotate        <= (reg_beat[1:0] == 2'd3);
    beat_last_line     <= (line_in_block == line_mask);
    beat_last_block    <= (reg_beat == 6'd63);
  end

  // ==========================================================================
  // Block accumulators
  // ==========================================================================

  // Entry 0 is the block of the current beat. The ring turns after the last
  // beat of each block, so every line visits the 16 blocks in order. The
  // first line of a block row starts from zero instead of the old contents.
  block_sum_t        block_head;
  block_sum_t [15:1] block_ring;
  block_sum_t        block_next;
  logic              enough_clear;
  logic              head_clock;
  logic              ring_clock;

  always_comb begin
    block_next = beat_fresh ? '0 : block_head;
    block_next.image_total     = block_next.image_total + {12'd0, beat_image_sum};
    block_next.reference_total = block_next.reference_total + {12'd0, beat_reference_sum};
    block_next.clear_total     = block_next.clear_total + {12'd0, beat_count};
  end

  assign enough_clear = ({1'b0, block_next.clear_total} >= cfg_nmin);

  clock_gate u_head_gate (
    .clk         (clk_core),
    .enable      ((advance & beat_sum_valid) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (head_clock)
  );

  clock_gate u_ring_gate (
    .clk         (clk_core),
    .enable      ((advance & beat_sum_valid & beat_rotate) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (ring_clock)
  );

  always_ff @(posedge head_clock) begin
    if (beat_rotate)
      block_head <= block_ring[1];
    else
      block_head <= block_next;
  end

  always_ff @(posedge ring_clock) begin
    block_ring[14:1] <= block_ring[15:2];
    block_ring[15]   <= block_next;
  end

  // ==========================================================================
  // Finished block row
  // ==========================================================================

  // The totals of a finished block row are kept here while the next row
  // accumulates, and leave from entry 0 one block at a time.
  block_total_t [15:0] block_totals;
  logic                totals_capture;
  logic                totals_consume;
  logic                totals_clock;
  logic                row_finished;

  assign totals_capture = beat_sum_valid & beat_rotate & beat_last_line;
  assign row_finished   = totals_capture & beat_last_block;

  clock_gate u_totals_gate (
    .clk         (clk_core),
    .enable      ((advance & (totals_capture | totals_consume)) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (totals_clock)
  );

  always_ff @(posedge totals_clock) begin
    block_totals[14:0]         <= block_totals[15:1];
    block_totals[15].image_total     <= block_next.image_total;
    block_totals[15].reference_total <= block_next.reference_total;
    block_totals[15].enough          <= enough_clear;
  end

  // ==========================================================================
  // Grid update
  // ==========================================================================

  // Per block: the divider takes 16 steps, then the two-cycle update loop
  // forms (M - S) >>> k and adds it when the block qualifies. S is the seed
  // cell in row a, which holds row r until the shift at line (r+1)H + H/2 - 1.
  update_state_t      update_state;
  logic [3:0]         update_cell;
  logic [5:0]         update_row;
  logic [15:0]        update_seed;
  logic               update_qualified;
  logic [15:0]        update_difference;
  logic [15:0]        update_value;
  logic               divider_ready;
  logic [15:0]        divider_ratio;
  logic               divider_start;
  logic [16:0]        ratio_minus_seed;
  logic [5:0]         update_grid_row;

  assign divider_start    = (update_state == UPDATE_START);
  assign totals_consume   = divider_start;
  assign ratio_minus_seed = {1'b0, divider_ratio} - {1'b0, update_seed};
  assign update_value     = update_seed + update_difference;
  assign update_grid_row  = cfg_reverse ? (last_row - update_row) : update_row;

  lane_divider u_divider (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .start         (divider_start),
    .image_sum     (block_totals[0].image_total),
    .reference_sum (block_totals[0].reference_total),
    .ready         (divider_ready),
    .ratio         (divider_ratio)
  );

  always_ff @(posedge step_clock) begin
    if (!rst_n) begin
      update_state <= UPDATE_IDLE;
      update_cell  <= 4'd0;
      update_row   <= 6'd0;
    end
    else if (swath_start) begin
      update_state <= UPDATE_IDLE;
      update_cell  <= 4'd0;
      update_row   <= 6'd0;
    end
    else begin
      case (update_state)
        UPDATE_IDLE: begin
          if (row_finished)
            update_state <= UPDATE_START;
        end
        UPDATE_START: begin
          update_state <= UPDATE_DIVIDE;
        end
        UPDATE_DIVIDE: begin
          if (divider_ready)
            update_state <= UPDATE_ADD;
        end
        default: begin
          update_cell <= update_cell + 4'd1;
          if (update_cell == 4'd15) begin
            update_state <= UPDATE_IDLE;
            update_row   <= update_row + 6'd1;
          end
          else
            update_state <= UPDATE_START;
        end
      endcase
    end
  end

  always_ff @(posedge step_clock) begin
    if (update_state == UPDATE_START) begin
      update_seed      <= row_a[update_cell];
      update_qualified <= block_totals[0].enough & (block_totals[0].reference_total != 26'd0);
    end
    if (update_state == UPDATE_DIVIDE)
      update_difference <= 16'(signed'(ratio_minus_seed) >>> cfg_k);
  end

  // ==========================================================================
  // Grid write
  // ==========================================================================

  // Row loads have the port first. A waiting word is written at the next step
  // without a read, well before the next word is complete.
  logic [63:0] write_word;
  logic        write_pending;
  logic [7:0]  write_address;
  logic        write_now;
  logic        sram_read;

  assign sram_read = read_request & ~cfg_grid_seed;
  assign write_now = write_pending & ~sram_read;

  always_ff @(posedge step_clock) begin
    if (update_state == UPDATE_ADD) begin
      for (int word = 0; word < 4; word++)
        if (update_cell[1:0] == 2'(word))
          write_word[16 * word +: 16] <= update_qualified ? update_value : update_seed;
      if (update_cell[1:0] == 2'd3)
        write_address <= {update_grid_row, update_cell[3:2]};
    end
  end

  always_ff @(posedge step_clock) begin
    if (!rst_n)
      write_pending <= 1'b0;
    else if (update_state == UPDATE_ADD && update_cell[1:0] == 2'd3)
      write_pending <= 1'b1;
    else if (write_now)
      write_pending <= 1'b0;
  end

  sram_1rw_256x64 u_grid (
    .clk          (step_clock),
    .chip_enable  (rst_n & (sram_read | write_now)),
    .write_enable (write_now),
    .address      (write_now ? write_address : read_address),
    .write_data   (write_word),
    .read_data    (grid_read_data)
  );

  // ==========================================================================
  // Busy
  // ==========================================================================

  // The back stages of lane_correct hold a beat for 7 steps after reg_*.
  logic [2:0] correct_steps;

  always_ff @(posedge step_clock) begin
    if (!rst_n)
      correct_steps <= 3'd0;
    else if (reg_valid)
      correct_steps <= 3'd7;
    else if (correct_steps != 3'd0)
      correct_steps <= correct_steps - 3'd1;
  end

  always_ff @(posedge step_clock) begin
    if (!rst_n)
      front_busy <= 1'b0;
    else
      front_busy <= beat_valid | register_busy | beat_sum_valid | (correct_steps != 3'd0)
                    | (update_state != UPDATE_IDLE) | write_pending | load_active
                    | (start_step != 4'd0);
  end

endmodule
