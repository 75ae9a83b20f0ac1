// ============================================================================
// rdc_regs.sv : AXI4-Lite slave and register file
// ============================================================================

module rdc_regs
  import rdc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [11:0]           axi_awaddr,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [31:0]           axi_wdata,
  input  logic [3:0]            axi_wstrb,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [1:0]            axi_bresp,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  input  logic [11:0]           axi_araddr,
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [31:0]           axi_rdata,
  output logic [1:0]            axi_rresp,

  output logic                  commit,
  output logic [3:0]            block_shift,
  output logic [6:0]            block_rows,
  output logic [5:0]            fx,
  output logic [5:0]            fy,
  output logic [3:0]            update_shift,
  output logic [15:0]           nmin,
  output logic [15:0]           init_gain,
  output logic [31:0]           class_gain,
  output logic                  grid_restart,
  output logic                  reverse_rows,
  output logic [20*FILTERS-1:0] threshold,

  input  logic                  commit_done,
  input  logic [19:0]           status_axi,
  input  logic                  core_reset_axi
);

  localparam logic [31:0] ID_VALUE = 32'h5244_4301;
  localparam logic [15:0] MAPPED   = 16'hF3F7;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  localparam int WORD_CONTROL  = 1;
  localparam int WORD_STATUS   = 2;
  localparam int WORD_GEOMETRY = 4;
  localparam int WORD_SETTINGS = 4;

  // Writable fields and reset values by word
  function automatic logic [31:0] field_mask(input int index);
    case (index)
      4:       field_mask = 32'h0000_7F0F;
      5:       field_mask = 32'h0000_3F3F;
      6:       field_mask = 32'hFFFF_000F;
      7:       field_mask = 32'h0000_FFFF;
      8:       field_mask = 32'hFFFF_FFFF;
      9:       field_mask = 32'h0000_0003;
      12, 13, 14, 15: field_mask = (index - 12 < FILTERS) ? 32'h000F_FFFF : 32'h0;
      default: field_mask = 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input int index);
    case (index)
      4:       reset_value = 32'h0000_0104;
      7:       reset_value = 32'h0000_4000;
      8:       reset_value = 32'h4040_4040;
      12, 13, 14, 15: reset_value = 32'h000F_FFFF;
      default: reset_value = 32'h0;
    endcase
  endfunction

  logic             aw_valid_pin;
  logic [11:0]      aw_addr_pin;
  logic             w_valid_pin;
  logic [31:0]      w_data_pin;
  logic [3:0]       w_strb_pin;
  logic             ar_valid_pin;
  logic [11:0]      ar_addr_pin;
  logic             aw_ready_last;
  logic             w_ready_last;
  logic             ar_ready_last;
  logic             aw_seen;
  logic             w_seen;
  logic             ar_seen;
  logic             aw_held;
  logic [11:0]      aw_addr_held;
  logic             w_held;
  logic [31:0]      w_data_held;
  logic [3:0]       w_strb_held;
  logic             execute;
  logic [3:0]       write_index;
  logic             write_mapped;
  logic [31:0]      strobe_mask;
  logic [31:0]      merged;
  logic             geometry_ok;
  logic             write_error;
  logic             commit_write;
  logic [15:0][31:0] word;
  logic [3:0]       read_index;
  logic             read_mapped;
  logic [31:0]      read_value;

  // Pin registers
  always_ff @(posedge clk) begin
    aw_valid_pin <= axi_awvalid;
    aw_addr_pin  <= axi_awaddr;
    w_valid_pin  <= axi_wvalid;
    w_data_pin   <= axi_wdata;
    w_strb_pin   <= axi_wstrb;
    ar_valid_pin <= axi_arvalid;
    ar_addr_pin  <= axi_araddr;
  end

  assign aw_seen = aw_valid_pin & aw_ready_last;
  assign w_seen  = w_valid_pin & w_ready_last;
  assign ar_seen = ar_valid_pin & ar_ready_last;

  // Ready terms; a transfer at this edge is only known a cycle later, so a
  // ready that was high is taken low for one cycle before it rises again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awready   <= 1'b0;
      axi_wready    <= 1'b0;
      axi_arready   <= 1'b0;
      aw_ready_last <= 1'b0;
      w_ready_last  <= 1'b0;
      ar_ready_last <= 1'b0;
    end else begin
      axi_awready   <= !axi_awready && !aw_seen && !aw_held && !axi_bvalid;
      axi_wready    <= !axi_wready && !w_seen && !w_held && !axi_bvalid;
      axi_arready   <= !axi_arready && !ar_seen && !axi_rvalid;
      aw_ready_last <= axi_awready;
      w_ready_last  <= axi_wready;
      ar_ready_last <= axi_arready;
    end
  end

  // Write address and data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held  <= 1'b0;
    end else begin
      if (aw_seen) begin
        aw_held <= 1'b1;
      end else if (execute) begin
        aw_held <= 1'b0;
      end
      if (w_seen) begin
        w_held <= 1'b1;
      end else if (execute) begin
        w_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_seen) begin
      aw_addr_held <= aw_addr_pin;
    end
    if (w_seen) begin
      w_data_held <= w_data_pin;
      w_strb_held <= w_strb_pin;
    end
  end

  // Write decode
  assign execute      = aw_held & w_held;
  assign write_index  = aw_addr_held[5:2];
  assign write_mapped = aw_addr_held[1:0] == 2'b00 && aw_addr_held[11:6] == '0 && MAPPED[write_index];
  assign strobe_mask  = {{8{w_strb_held[3]}}, {8{w_strb_held[2]}}, {8{w_strb_held[1]}}, {8{w_strb_held[0]}}};
  assign merged       = (word[write_index] & ~strobe_mask) | (w_data_held & strobe_mask);
  assign geometry_ok  = merged[3:0] >= 4'd4 && merged[3:0] <= 4'd10
                     && merged[14:8] >= 7'd1 && merged[14:8] <= 7'd64;

  assign write_error = !write_mapped
                    || write_index == 4'(WORD_STATUS)
                    || write_index == 4'd0
                    || (write_index >= 4'(WORD_SETTINGS) && commit)
                    || (write_index == 4'(WORD_GEOMETRY) && !geometry_ok);

  assign commit_write = execute && !write_error && write_index == 4'(WORD_CONTROL)
                     && w_strb_held[0] && w_data_held[0] && !core_reset_axi;

  // Write response; axi_bready is the load enable of the response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp  <= OKAY;
    end else if (execute) begin
      axi_bvalid <= 1'b1;
      axi_bresp  <= write_error ? SLVERR : OKAY;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  // Commit; an acknowledge that arrives with a repeated COMMIT write takes
  // precedence, because the repeated write asks for the same pending swath
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit <= 1'b0;
    end else if (core_reset_axi || commit_done) begin
      commit <= 1'b0;
    end else if (commit_write) begin
      commit <= 1'b1;
    end
  end

  // Settings registers
  for (genvar i = 0; i < 16; i++) begin : g_word
    localparam logic [31:0] MASK  = field_mask(i);
    localparam logic [31:0] RESET = reset_value(i);

    if (MASK != '0) begin : g_stored
      logic        word_clk;
      logic        word_write;
      logic [31:0] stored;

      assign word_write = execute && !write_error && write_index == 4'(i);

      clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_write | ~rst_n),
        .test_enable (scan_en),
        .gclk        (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (!rst_n) begin
          stored <= RESET;
        end else begin
          stored <= merged & MASK;
        end
      end

      assign word[i] = stored;
    end else begin : g_empty
      assign word[i] = '0;
    end
  end

  assign block_shift  = word[4][3:0];
  assign block_rows   = word[4][14:8];
  assign fx           = word[5][5:0];
  assign fy           = word[5][13:8];
  assign update_shift = word[6][3:0];
  assign nmin         = word[6][31:16];
  assign init_gain    = word[7][15:0];
  assign class_gain   = word[8];
  assign grid_restart = word[9][0];
  assign reverse_rows = word[9][1];

  for (genvar f = 0; f < FILTERS; f++) begin : g_threshold
    assign threshold[20*f +: 20] = word[12 + f][19:0];
  end

  // Read; a read executes one edge after its address arrives and a write
  // two, so a read that arrives with a write returns the value before it
  assign read_index  = ar_addr_pin[5:2];
  assign read_mapped = ar_addr_pin[1:0] == 2'b00 && ar_addr_pin[11:6] == '0 && MAPPED[read_index];

  always_comb begin
    case (read_index)
      4'd0:    read_value = ID_VALUE;
      4'd1:    read_value = {31'b0, commit & ~core_reset_axi};
      4'd2:    read_value = core_reset_axi ? 32'b0 : {status_axi[19:4], 12'b0, status_axi[3:0]};
      default: read_value = word[read_index];
    endcase
  end

  // Read response; axi_rready is the load enable of the response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
      axi_rresp  <= OKAY;
    end else if (ar_seen) begin
      axi_rvalid <= 1'b1;
      axi_rresp  <= read_mapped ? OKAY : SLVERR;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_seen) begin
      axi_rdata <= read_mapped ? read_value : 32'b0;
    end
  end

endmodule
