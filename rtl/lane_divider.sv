// ============================================================================
// lane_divider.sv : sequential block ratio divider
// ============================================================================

module lane_divider (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        start,
  input  logic [25:0] image_sum,
  input  logic [25:0] reference_sum,
  output logic        ready,
  output logic [15:0] ratio
);

  // ==========================================================================
  // Clock
  // ==========================================================================

  logic [4:0] remaining;
  logic       divide_clock;

  clock_gate u_divide_gate (
    .clk         (clk_core),
    .enable      ((advance & (start | (remaining != 5'd0))) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (divide_clock)
  );

  // ==========================================================================
  // Restoring division
  // ==========================================================================

  // (SI << 14) / SQ saturates exactly when SI >= 4 SQ. Otherwise the quotient
  // has 16 bits, the partial remainder starts at SI >> 2 and the last two
  // bits of SI follow the 14 zero bits of the shift.
  logic [25:0] remainder;
  logic [25:0] divisor;
  logic [15:0] dividend_bits;
  logic [15:0] quotient;
  logic        saturated;
  logic [26:0] trial;

  assign trial = {remainder, dividend_bits[15]} - {1'b0, divisor};

  always_ff @(posedge divide_clock) begin
    if (!rst_n)
      remaining <= 5'd0;
    else if (start)
      remaining <= 5'd16;
    else
      remaining <= remaining - 5'd1;
  end

  always_ff @(posedge divide_clock) begin
    if (start) begin
      remainder     <= {2'b00, image_sum[25:2]};
      divisor       <= reference_sum;
      dividend_bits <= {image_sum[1:0], 14'd0};
      saturated     <= {2'b00, image_sum} >= {reference_sum, 2'b00};
    end
    else begin
      dividend_bits <= {dividend_bits[14:0], 1'b0};
      quotient      <= {quotient[14:0], ~trial[26]};
      if (!trial[26])
        remainder <= trial[25:0];
      else
        remainder <= {remainder[24:0], dividend_bits[15]};
    end
  end

  assign ready = (remaining == 5'd0);
  assign ratio = saturated ? 16'hffff : quotient;

endmodule
