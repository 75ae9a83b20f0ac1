// ============================================================================
// rdc_merge_link.sv : credit-based candidate transport of one lane
// ============================================================================

module rdc_merge_link #(
  parameter int STAGES = 1,
  parameter int DEPTH  = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        lane_valid,
  output logic        lane_ready,
  input  logic [63:0] lane_data,
  input  logic        lane_busy,

  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        pending
);

  localparam int INDEX = $clog2(DEPTH);
  localparam int COUNT = $clog2(DEPTH + 1);

  logic                     take;
  logic [COUNT-1:0]         credit;
  logic [COUNT-1:0]         credit_next;
  logic [STAGES-1:0]        carry_valid;
  logic [STAGES-1:0][63:0]  carry_data;
  logic [STAGES-1:0]        returned;
  logic [STAGES-1:0]        busy_seen;
  logic                     write;
  logic [INDEX-1:0]         write_index;
  logic [INDEX-1:0]         read_index;
  logic [COUNT-1:0]         count;
  logic [DEPTH-1:0][63:0]   entry;

  // Credits, one for each free entry of the east buffer
  assign take        = lane_valid & lane_ready;
  assign credit_next = credit - COUNT'(take) + COUNT'(returned[STAGES-1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit     <= COUNT'(DEPTH);
      lane_ready <= 1'b0;
    end else begin
      credit     <= credit_next;
      lane_ready <= credit_next != '0;
    end
  end

  // Transport east. The credit returns run the other way, so the stage
  // nearest the east buffer holds returned[0] and the stage nearest the lane
  // holds returned[STAGES-1].
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int BACK = STAGES - 1 - s;

    logic        stage_load;
    logic [63:0] stage_data;
    logic        stage_busy;
    logic        stage_returned;

    if (s == 0) begin : g_first
      assign stage_load = take;
      assign stage_data = lane_data;
      assign stage_busy = lane_busy || credit != COUNT'(DEPTH);
    end else begin : g_next
      assign stage_load = carry_valid[s - 1];
      assign stage_data = carry_data[s - 1];
      assign stage_busy = busy_seen[s - 1];
    end

    if (BACK == 0) begin : g_east
      assign stage_returned = pop;
    end else begin : g_west
      assign stage_returned = returned[BACK - 1];
    end

    rdc_merge_stage u_stage (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .load        (stage_load),
      .data_in     (stage_data),
      .busy_in     (stage_busy),
      .returned_in (stage_returned),
      .valid       (carry_valid[s]),
      .data        (carry_data[s]),
      .busy        (busy_seen[s]),
      .returned    (returned[BACK])
    );
  end

  assign pending = busy_seen[STAGES-1];

  // East buffer
  assign write = carry_valid[STAGES-1];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write && write_index == INDEX'(i)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= carry_data[STAGES-1];
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (write) begin
        write_index <= (write_index == INDEX'(DEPTH - 1)) ? '0 : write_index + INDEX'(1);
      end
      if (pop) begin
        read_index <= (read_index == INDEX'(DEPTH - 1)) ? '0 : read_index + INDEX'(1);
      end
      count <= count + COUNT'(write) - COUNT'(pop);
    end
  end

  assign head_valid = count != '0;
  assign head_data  = entry[read_index];

endmodule
