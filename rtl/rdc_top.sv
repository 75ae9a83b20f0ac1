// ============================================================================
// rdc_top.sv : reticle comparator top with eight lanes
// ============================================================================

module rdc_top
  import rdc_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  clk_axi,
  input  logic                  rst_core_n,
  input  logic                  rst_axi_n,
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [SCAN_PORTS-1:0] scan_in,
  output logic [SCAN_PORTS-1:0] scan_out,

  input  logic                  img_valid,
  output logic                  img_ready,
  input  logic [383:0]          img_data,

  input  logic                  ref_valid,
  output logic                  ref_ready,
  input  logic [319:0]          ref_data,
  input  logic [31:0]           ref_clear,
  input  logic [15:0]           ref_class,
  input  logic                  ref_sol,
  input  logic                  ref_sos,

  output logic                  cand_valid,
  input  logic                  cand_ready,
  output logic [63:0]           cand_data,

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
  output logic [1:0]            axi_rresp
);

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------

  logic                            core_rst_n;
  logic                            axi_rst_n;
  logic                            reset_stage1_n;
  logic                            reset_stage2_n;
  logic [LANES-1:0]                lane_rst_n;

  logic                            commit;
  logic [3:0]                      block_shift;
  logic [6:0]                      block_rows;
  logic [5:0]                      fx;
  logic [5:0]                      fy;
  logic [3:0]                      update_shift;
  logic [15:0]                     nmin;
  logic [15:0]                     init_gain;
  logic [31:0]                     class_gain;
  logic                            grid_restart;
  logic                            reverse_rows;
  logic [20*FILTERS-1:0]           threshold;
  logic                            commit_done;
  logic [19:0]                     status_axi;
  logic                            core_reset_axi;

  logic                            commit_seen;
  logic                            take;
  logic                            ack;
  logic                            ack_published;
  logic [19:0]                     status;
  logic [3:0]                      shadow_block_shift;
  logic [6:0]                      shadow_block_rows;
  logic [5:0]                      shadow_fx;
  logic [5:0]                      shadow_fy;
  logic [3:0]                      shadow_update_shift;
  logic [15:0]                     shadow_nmin;
  logic [15:0]                     shadow_init_gain;
  logic [31:0]                     shadow_class_gain;
  logic                            shadow_grid_restart;
  logic                            shadow_reverse_rows;
  logic [20*FILTERS-1:0]           shadow_threshold;

  logic                            start;
  logic [22:0]                     beats;
  logic                            active;
  logic                            available;
  logic                            pop;
  logic                            drain;
  logic                            drained;
  logic                            ref_accept;
  logic                            ref_sol_seen;
  logic                            ref_sos_seen;

  logic [LANES-1:0]                lane_advance;
  logic [LANES-1:0]                lane_beat_valid;
  logic [LANES-1:0]                lane_beat_first;
  logic [LANES-1:0][47:0]          lane_beat_img;
  logic [LANES-1:0][39:0]          lane_beat_ref;
  logic [LANES-1:0][3:0]           lane_beat_clear;
  logic [LANES-1:0][1:0]           lane_beat_class;

  logic [LANES-1:0][3:0]           lane_block_shift;
  logic [LANES-1:0][6:0]           lane_block_rows;
  logic [LANES-1:0][5:0]           lane_fx;
  logic [LANES-1:0][5:0]           lane_fy;
  logic [LANES-1:0][3:0]           lane_update_shift;
  logic [LANES-1:0][15:0]          lane_nmin;
  logic [LANES-1:0][15:0]          lane_init_gain;
  logic [LANES-1:0]                lane_grid_seed;
  logic [LANES-1:0]                lane_reverse_rows;
  logic [LANES-1:0][31:0]          lane_class_gain;
  logic [LANES-1:0][20*FILTERS-1:0] lane_threshold;

  logic [LANES-1:0]                lane_hold;
  logic [LANES-1:0]                lane_busy;
  logic [LANES-1:0]                lane_cand_valid;
  logic [LANES-1:0]                lane_cand_ready;
  logic [LANES-1:0][63:0]          lane_cand_data;

  logic [LANES-1:0][9:0]           halo_ref_out;
  logic [LANES-1:0][9:0]           halo_ref_in;
  logic [LANES-1:0][31:0]          halo_diff_out;
  logic [LANES-1:0][31:0]          halo_diff_in;
  logic [LANES-1:0][15:0]          halo_gain_west_out;
  logic [LANES-1:0][15:0]          halo_gain_east_in;
  logic [LANES-1:0][15:0]          halo_gain_east_out;
  logic [LANES-1:0][15:0]          halo_gain_west_in;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_axi_reset (
    .clk       (clk_axi),
    .rst_in_n  (rst_axi_n),
    .scan_mode (scan_mode),
    .rst_out_n (axi_rst_n)
  );

  // Lane reset pipeline: east region, middle, one register at each lane
  always_ff @(posedge clk_core) begin
    reset_stage1_n <= core_rst_n;
    reset_stage2_n <= reset_stage1_n;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_reset
    (* keep *)
    always_ff @(posedge clk_core) begin
      lane_rst_n[k] <= reset_stage2_n;
    end
  end

  // --------------------------------------------------------------------------
  // Registers and boundary bank
  // --------------------------------------------------------------------------

  rdc_regs u_regs (
    .clk            (clk_axi),
    .rst_n          (axi_rst_n),
    .scan_en        (scan_en),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .commit         (commit),
    .block_shift    (block_shift),
    .block_rows     (block_rows),
    .fx             (fx),
    .fy             (fy),
    .update_shift   (update_shift),
    .nmin           (nmin),
    .init_gain      (init_gain),
    .class_gain     (class_gain),
    .grid_restart   (grid_restart),
    .reverse_rows   (reverse_rows),
    .threshold      (threshold),
    .commit_done    (commit_done),
    .status_axi     (status_axi),
    .core_reset_axi (core_reset_axi)
  );

  rdc_boundary u_boundary (
    .clk_core            (clk_core),
    .clk_axi             (clk_axi),
    .rst_core_n          (core_rst_n),
    .scan_en             (scan_en),
    .commit              (commit),
    .block_shift         (block_shift),
    .block_rows          (block_rows),
    .fx                  (fx),
    .fy                  (fy),
    .update_shift        (update_shift),
    .nmin                (nmin),
    .init_gain           (init_gain),
    .class_gain          (class_gain),
    .grid_restart        (grid_restart),
    .reverse_rows        (reverse_rows),
    .threshold           (threshold),
    .commit_seen         (commit_seen),
    .take                (take),
    .shadow_block_shift  (shadow_block_shift),
    .shadow_block_rows   (shadow_block_rows),
    .shadow_fx           (shadow_fx),
    .shadow_fy           (shadow_fy),
    .shadow_update_shift (shadow_update_shift),
    .shadow_nmin         (shadow_nmin),
    .shadow_init_gain    (shadow_init_gain),
    .shadow_class_gain   (shadow_class_gain),
    .shadow_grid_restart (shadow_grid_restart),
    .shadow_reverse_rows (shadow_reverse_rows),
    .shadow_threshold    (shadow_threshold),
    .ack                 (ack),
    .status              (status),
    .ack_published       (ack_published),
    .commit_done         (commit_done),
    .status_axi          (status_axi),
    .core_reset_axi      (core_reset_axi)
  );

  // --------------------------------------------------------------------------
  // Core control
  // --------------------------------------------------------------------------

  rdc_sequencer u_sequencer (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .commit              (commit),
    .commit_seen         (commit_seen),
    .ack_published       (ack_published),
    .take                (take),
    .ack                 (ack),
    .status              (status),
    .shadow_block_shift  (shadow_block_shift),
    .shadow_block_rows   (shadow_block_rows),
    .shadow_fx           (shadow_fx),
    .shadow_fy           (shadow_fy),
    .shadow_update_shift (shadow_update_shift),
    .shadow_nmin         (shadow_nmin),
    .shadow_init_gain    (shadow_init_gain),
    .shadow_class_gain   (shadow_class_gain),
    .shadow_grid_restart (shadow_grid_restart),
    .shadow_reverse_rows (shadow_reverse_rows),
    .shadow_threshold    (shadow_threshold),
    .start               (start),
    .beats               (beats),
    .active              (active),
    .ref_accept          (ref_accept),
    .ref_sol_seen        (ref_sol_seen),
    .ref_sos_seen        (ref_sos_seen),
    .drain               (drain),
    .drained             (drained),
    .lane_block_shift    (lane_block_shift),
    .lane_block_rows     (lane_block_rows),
    .lane_fx             (lane_fx),
    .lane_fy             (lane_fy),
    .lane_update_shift   (lane_update_shift),
    .lane_nmin           (lane_nmin),
    .lane_init_gain      (lane_init_gain),
    .lane_grid_seed      (lane_grid_seed),
    .lane_reverse_rows   (lane_reverse_rows),
    .lane_class_gain     (lane_class_gain),
    .lane_threshold      (lane_threshold)
  );

  rdc_flow u_flow (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .hold            (lane_hold),
    .available       (available),
    .drain           (drain),
    .pop             (pop),
    .lane_advance    (lane_advance),
    .lane_beat_valid (lane_beat_valid)
  );

  // --------------------------------------------------------------------------
  // Data path
  // --------------------------------------------------------------------------

  rdc_ingress u_ingress (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .img_valid    (img_valid),
    .img_ready    (img_ready),
    .img_data     (img_data),
    .ref_valid    (ref_valid),
    .ref_ready    (ref_ready),
    .ref_data     (ref_data),
    .ref_clear    (ref_clear),
    .ref_class    (ref_class),
    .ref_sol      (ref_sol),
    .ref_sos      (ref_sos),
    .start        (start),
    .beats        (beats),
    .pop          (pop),
    .available    (available),
    .active       (active),
    .ref_accept   (ref_accept),
    .ref_sol_seen (ref_sol_seen),
    .ref_sos_seen (ref_sos_seen),
    .lane_first   (lane_beat_first),
    .lane_img     (lane_beat_img),
    .lane_ref     (lane_beat_ref),
    .lane_clear   (lane_beat_clear),
    .lane_class   (lane_beat_class)
  );

  rdc_halo u_halo (
    .clk           (clk_core),
    .ref_out       (halo_ref_out),
    .ref_in        (halo_ref_in),
    .diff_out      (halo_diff_out),
    .diff_in       (halo_diff_in),
    .gain_west_out (halo_gain_west_out),
    .gain_east_in  (halo_gain_east_in),
    .gain_east_out (halo_gain_east_out),
    .gain_west_in  (halo_gain_west_in)
  );

  // Hit-mask bits at and above FILTERS are 0 in every record, so they are
  // dropped before the transport and never cost a register.
  localparam logic [63:0] RECORD_USED = ~(((64'd1 << (4 - FILTERS)) - 64'd1) << (27 + FILTERS));

  logic [LANES-1:0][63:0] lane_record;

  for (genvar k = 0; k < LANES; k++) begin : g_record
    assign lane_record[k] = lane_cand_data[k] & RECORD_USED;
  end

  rdc_merge u_merge (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .lane_valid (lane_cand_valid),
    .lane_ready (lane_cand_ready),
    .lane_data  (lane_record),
    .lane_busy  (lane_busy),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .cand_data  (cand_data),
    .drained    (drained)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    rdc_lane u_lane (
      .clk_core           (clk_core),
      .rst_core_n         (lane_rst_n[k]),
      .scan_en            (scan_en),
      .scan_in            (scan_in[TOP_CHAINS + LANE_CHAINS * k +: LANE_CHAINS]),
      .scan_out           (scan_out[TOP_CHAINS + LANE_CHAINS * k +: LANE_CHAINS]),
      .lane_index         (3'(k)),
      .advance            (lane_advance[k]),
      .beat_valid         (lane_beat_valid[k]),
      .beat_first         (lane_beat_first[k]),
      .beat_img           (lane_beat_img[k]),
      .beat_ref           (lane_beat_ref[k]),
      .beat_clear         (lane_beat_clear[k]),
      .beat_class         (lane_beat_class[k]),
      .cfg_block_shift    (lane_block_shift[k]),
      .cfg_block_rows     (lane_block_rows[k]),
      .cfg_fx             (lane_fx[k]),
      .cfg_fy             (lane_fy[k]),
      .cfg_k              (lane_update_shift[k]),
      .cfg_nmin           (lane_nmin[k]),
      .cfg_init_gain      (lane_init_gain[k]),
      .cfg_grid_seed      (lane_grid_seed[k]),
      .cfg_reverse        (lane_reverse_rows[k]),
      .cfg_class_gain     (lane_class_gain[k]),
      .cfg_threshold      (lane_threshold[k]),
      .hold               (lane_hold[k]),
      .busy               (lane_busy[k]),
      .cand_valid         (lane_cand_valid[k]),
      .cand_ready         (lane_cand_ready[k]),
      .cand_data          (lane_cand_data[k]),
      .halo_ref_out       (halo_ref_out[k]),
      .halo_ref_in        (halo_ref_in[k]),
      .halo_diff_out      (halo_diff_out[k]),
      .halo_diff_in       (halo_diff_in[k]),
      .halo_gain_west_out (halo_gain_west_out[k]),
      .halo_gain_east_in  (halo_gain_east_in[k]),
      .halo_gain_east_out (halo_gain_east_out[k]),
      .halo_gain_west_in  (halo_gain_west_in[k])
    );
  end

  // Top chains are stitched after synthesis
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
