// ============================================================================
// rdc_ingress_port.sv : ready, occupancy and beat count of one input port
// ============================================================================

module rdc_ingress_port #(
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_valid,
  output logic                     port_ready,
  input  logic                     start,
  input  logic [22:0]              beats,
  input  logic                     active,
  input  logic                     pop,
  output logic                     write,
  output logic [$clog2(DEPTH)-1:0] write_index,
  output logic [$clog2(DEPTH)-1:0] read_index,
  output logic                     available,
  output logic                     empty
);

  localparam int INDEX = $clog2(DEPTH);
  localparam int LEVEL = $clog2(DEPTH + 1);

  logic             valid_pin;
  logic             ready_last;
  logic [LEVEL-1:0] level;
  logic [LEVEL-1:0] level_next;
  logic [22:0]      remaining;
  logic             beats_left;
  logic             room;

  // Pin register
  always_ff @(posedge clk) begin
    valid_pin <= port_valid;
  end

  assign write = valid_pin & ready_last;

  // Occupancy after this edge
  assign level_next = level + LEVEL'(write) - LEVEL'(pop);
  assign available  = level_next != '0;

  // The beat that may be taken at this edge is not known yet, so the
  // ready term counts it as taken, both against the swath and the entries
  assign beats_left = remaining > 23'(write) + 23'(port_ready);
  assign room       = level_next + LEVEL'(port_ready) <= LEVEL'(DEPTH - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready  <= 1'b0;
      ready_last  <= 1'b0;
      level       <= '0;
      remaining   <= '0;
      write_index <= '0;
      read_index  <= '0;
    end else begin
      port_ready <= active & beats_left & room;
      ready_last <= port_ready;
      level      <= level_next;

      if (start) begin
        remaining <= beats;
      end else if (write) begin
        remaining <= remaining - 23'd1;
      end

      if (write) begin
        write_index <= (write_index == INDEX'(DEPTH - 1)) ? '0 : write_index + INDEX'(1);
      end

      if (pop) begin
        read_index <= (read_index == INDEX'(DEPTH - 1)) ? '0 : read_index + INDEX'(1);
      end
    end
  end

  assign empty = remaining == '0 && level == '0;

endmodule
