// ============================================================================
// rdc_fourstate_tb.sv : unknown control outputs after each reset
// ============================================================================

`timescale 1ns/100fs

module rdc_fourstate_tb;

  localparam int CORE_RESET = 16;
  localparam int AXI_RESET  = 8;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // clk_axi rises with every second clk_core edge, both set in one time step
  logic clk_core = 1'b0;
  logic clk_axi  = 1'b0;

  initial begin
    forever begin
      #0.4705 clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #0.4705 clk_core = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic         rst_core_n = 1'b0;
  logic         rst_axi_n  = 1'b0;

  logic         img_valid  = 1'b0;
  logic         img_ready;
  logic [383:0] img_data   = 'x;

  logic         ref_valid  = 1'b0;
  logic         ref_ready;
  logic [319:0] ref_data   = 'x;
  logic [31:0]  ref_clear  = 'x;
  logic [15:0]  ref_class  = 'x;
  logic         ref_sol    = 1'bx;
  logic         ref_sos    = 1'bx;

  logic         cand_valid;
  logic         cand_ready = 1'b0;
  logic [63:0]  cand_data;

  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr  = 'x;
  logic         axi_wvalid  = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata   = 'x;
  logic [3:0]   axi_wstrb   = 'x;
  logic         axi_bvalid;
  logic         axi_bready  = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr  = 'x;
  logic         axi_rvalid;
  logic         axi_rready  = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  logic [55:0]  scan_out;

  rdc_top dut (
    .clk_core    (clk_core),
    .clk_axi     (clk_axi),
    .rst_core_n  (rst_core_n),
    .rst_axi_n   (rst_axi_n),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (56'd0),
    .scan_out    (scan_out),
    .img_valid   (img_valid),
    .img_ready   (img_ready),
    .img_data    (img_data),
    .ref_valid   (ref_valid),
    .ref_ready   (ref_ready),
    .ref_data    (ref_data),
    .ref_clear   (ref_clear),
    .ref_class   (ref_class),
    .ref_sol     (ref_sol),
    .ref_sos     (ref_sos),
    .cand_valid  (cand_valid),
    .cand_ready  (cand_ready),
    .cand_data   (cand_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A domain is checked from the third edge of its clock with its reset low,
  // and from then on to the end.
  string phase = "power-up";
  int    core_low_edges = 0;
  int    axi_low_edges  = 0;
  bit    core_checked   = 1'b0;
  bit    axi_checked    = 1'b0;
  int    failures       = 0;
  int    signals        = 0;
  bit    reported [0:15];

  always @(posedge clk_core) begin
    core_low_edges = rst_core_n === 1'b1 ? 0 : core_low_edges + 1;
    if (core_low_edges >= 3)
      core_checked = 1'b1;
  end

  always @(posedge clk_axi) begin
    axi_low_edges = rst_axi_n === 1'b1 ? 0 : axi_low_edges + 1;
    if (axi_low_edges >= 3)
      axi_checked = 1'b1;
  end

  task automatic known(input int index, input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      failures = failures + 1;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        signals = signals + 1;
        $display("UNKNOWN %s in phase %s at %0.1f ns", name, phase, $realtime);
      end
    end
  endtask

  // Outputs are read at the falling edge, half a cycle after they change
  always @(negedge clk_core) begin
    if (core_checked) begin
      known(0, "img_ready", img_ready);
      known(1, "ref_ready", ref_ready);
      known(2, "cand_valid", cand_valid);
      if (cand_valid === 1'b1)
        known(3, "cand_data", cand_data);
    end
    if (axi_checked) begin
      known(4, "axi_awready", axi_awready);
      known(5, "axi_wready", axi_wready);
      known(6, "axi_bvalid", axi_bvalid);
      known(7, "axi_bresp", axi_bresp);
      known(8, "axi_arready", axi_arready);
      known(9, "axi_rvalid", axi_rvalid);
      known(10, "axi_rresp", axi_rresp);
      if (axi_rvalid === 1'b1)
        known(11, "axi_rdata", axi_rdata);
    end
  end

  // --------------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------------

  // Sources hold valid and data until the handshake, and drive unknown data
  // while valid is 0. Register accesses go to CONTROL, GEOMETRY, THRESHOLD0
  // and STATUS.
  bit traffic = 1'b0;

  always @(posedge clk_core) begin
    if (img_valid && img_ready)
      img_valid <= 1'b0;
    if (ref_valid && ref_ready)
      ref_valid <= 1'b0;
    if (traffic && (!img_valid || img_ready) && $urandom % 4 != 0) begin
      img_valid <= 1'b1;
      img_data  <= {12{$urandom}};
    end else if (!img_valid || img_ready) begin
      img_data  <= 'x;
    end
    if (traffic && (!ref_valid || ref_ready) && $urandom % 4 != 0) begin
      ref_valid <= 1'b1;
      ref_data  <= {10{$urandom}};
      ref_clear <= $urandom;
      ref_class <= $urandom;
      ref_sol   <= $urandom;
      ref_sos   <= $urandom;
    end else if (!ref_valid || ref_ready) begin
      {ref_data, ref_clear, ref_class, ref_sol, ref_sos} <= 'x;
    end
    cand_ready <= traffic ? ($urandom % 2) : 1'b0;
  end

  function automatic logic [11:0] register_address();
    case ($urandom % 4)
      0:       return 12'h004;
      1:       return 12'h010;
      2:       return 12'h030;
      default: return 12'h008;
    endcase
  endfunction

  always @(posedge clk_axi) begin
    if (axi_awvalid && axi_awready) begin
      axi_awvalid <= 1'b0;
      axi_awaddr  <= 'x;
    end
    if (axi_wvalid && axi_wready) begin
      axi_wvalid <= 1'b0;
      {axi_wdata, axi_wstrb} <= 'x;
    end
    if (axi_arvalid && axi_arready) begin
      axi_arvalid <= 1'b0;
      axi_araddr  <= 'x;
    end
    if (traffic && !axi_awvalid && !axi_wvalid && $urandom % 8 == 0) begin
      axi_awvalid <= 1'b1;
      axi_awaddr  <= register_address();
      axi_wvalid  <= 1'b1;
      axi_wdata   <= 32'h0000_0105;
      axi_wstrb   <= 4'hf;
    end
    if (traffic && !axi_arvalid && $urandom % 4 == 0) begin
      axi_arvalid <= 1'b1;
      axi_araddr  <= register_address();
    end
    axi_bready <= traffic ? ($urandom % 2) : 1'b0;
    axi_rready <= traffic ? ($urandom % 2) : 1'b0;
  end

  // Transfers, to show that the traffic reached the design
  int img_beats = 0;
  int ref_beats = 0;
  int records   = 0;
  int responses = 0;
  int reads     = 0;

  always @(posedge clk_core) begin
    img_beats = img_beats + (img_valid === 1'b1 && img_ready === 1'b1);
    ref_beats = ref_beats + (ref_valid === 1'b1 && ref_ready === 1'b1);
    records   = records + (cand_valid === 1'b1 && cand_ready === 1'b1);
  end

  always @(posedge clk_axi) begin
    responses = responses + (axi_bvalid === 1'b1 && axi_bready === 1'b1);
    reads     = reads + (axi_rvalid === 1'b1 && axi_rready === 1'b1);
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #0.1;
  endtask

  task automatic axi_cycles(input int count);
    repeat (count) @(posedge clk_axi);
    #0.1;
  endtask

  initial begin
    // Both resets from power-up, nothing initialised
    core_cycles(CORE_RESET);
    rst_core_n = 1'b1;
    rst_axi_n  = 1'b1;
    phase = "after both resets";
    core_cycles(64);

    phase = "traffic";
    traffic = 1'b1;
    core_cycles(400);

    phase = "core reset alone";
    rst_core_n = 1'b0;
    core_cycles(CORE_RESET);
    rst_core_n = 1'b1;
    phase = "after core reset";
    core_cycles(200);

    phase = "register reset alone";
    rst_axi_n = 1'b0;
    axi_cycles(AXI_RESET);
    rst_axi_n = 1'b1;
    phase = "after register reset";
    core_cycles(200);

    phase = "both resets";
    rst_core_n = 1'b0;
    rst_axi_n  = 1'b0;
    core_cycles(CORE_RESET);
    rst_core_n = 1'b1;
    rst_axi_n  = 1'b1;
    phase = "after both resets, idle";
    traffic = 1'b0;
    core_cycles(100);

    $display("TRAFFIC %0d image beats, %0d reference beats, %0d records, %0d write responses, %0d read responses",
             img_beats, ref_beats, records, responses, reads);
    if (!core_checked || !axi_checked)
      $display("FOURSTATE FAIL: a reset never acted");
    else if (failures)
      $display("FOURSTATE FAIL: %0d unknown reads of %0d outputs", failures, signals);
    else
      $display("FOURSTATE PASS");
    $finish;
  end

endmodule
