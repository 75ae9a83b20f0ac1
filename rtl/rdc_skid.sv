// ============================================================================
// rdc_skid.sv : one lane slice of an input port skid buffer
// ============================================================================

module rdc_skid #(
  parameter int WIDTH = 48,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic [WIDTH-1:0]         port_data,
  input  logic                     capture,
  input  logic                     write,
  input  logic [$clog2(DEPTH)-1:0] write_index,
  input  logic [$clog2(DEPTH)-1:0] read_index,
  input  logic                     pop,
  output logic [WIDTH-1:0]         beat
);

  localparam int INDEX = $clog2(DEPTH);

  logic                        pin_clk;
  logic [WIDTH-1:0]            pin_data;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic                        beat_clk;

  // Pin register
  clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= port_data;
  end

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write && write_index == INDEX'(i)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= pin_data;
    end

    assign entry[i] = stored;
  end

  // Distribution register
  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= entry[read_index];
  end

endmodule
