// ============================================================================
// rdc_lane.sv : lane partition, one 256-pixel strip
// ============================================================================

module rdc_lane
  import rdc_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan flops are swapped and stitched after synthesis, so no RTL reads
  // scan_in and scan_out stays tied low until then.
  input  logic [LANE_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANE_CHAINS-1:0]  scan_out,
  input  logic [2:0]              lane_index,

  input  logic                    advance,
  input  logic                    beat_valid,
  input  logic                    beat_first,
  input  logic [47:0]             beat_img,
  input  logic [39:0]             beat_ref,
  input  logic [3:0]              beat_clear,
  input  logic [1:0]              beat_class,

  input  logic [3:0]              cfg_block_shift,
  input  logic [6:0]              cfg_block_rows,
  input  logic [5:0]              cfg_fx,
  input  logic [5:0]              cfg_fy,
  input  logic [3:0]              cfg_k,
  input  logic [15:0]             cfg_nmin,
  input  logic [15:0]             cfg_init_gain,
  input  logic                    cfg_grid_seed,
  input  logic                    cfg_reverse,
  input  logic [31:0]             cfg_class_gain,
  input  logic [20*FILTERS-1:0]   cfg_threshold,

  output logic                    hold,
  output logic                    busy,
  output logic                    cand_valid,
  input  logic                    cand_ready,
  output logic [63:0]             cand_data,

  output logic [9:0]              halo_ref_out,
  input  logic [9:0]              halo_ref_in,
  output logic [31:0]             halo_diff_out,
  input  logic [31:0]             halo_diff_in,
  output logic [15:0]             halo_gain_west_out,
  input  logic [15:0]             halo_gain_east_in,
  output logic [15:0]             halo_gain_east_out,
  input  logic [15:0]             halo_gain_west_in
);

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Configuration capture
  // --------------------------------------------------------------------------

  // The settings arrive at least 4 cycles before a swath's first beat and stay
  // until it is done, so one free-running register stage costs nothing and
  // keeps the 250 ps boundary budget off the datapath's first stage.

  logic [3:0]            setting_block_shift;
  logic [6:0]            setting_block_rows;
  logic [5:0]            setting_fx;
  logic [5:0]            setting_fy;
  logic [3:0]            setting_k;
  logic [15:0]           setting_nmin;
  logic [15:0]           setting_init_gain;
  logic                  setting_grid_seed;
  logic                  setting_reverse;
  logic [31:0]           setting_class_gain;
  logic [20*FILTERS-1:0] setting_threshold;

  always_ff @(posedge clk_core) begin
    setting_block_shift  <= cfg_block_shift;
    setting_block_rows   <= cfg_block_rows;
    setting_fx           <= cfg_fx;
    setting_fy           <= cfg_fy;
    setting_k            <= cfg_k;
    setting_nmin         <= cfg_nmin;
    setting_init_gain    <= cfg_init_gain;
    setting_grid_seed    <= cfg_grid_seed;
    setting_reverse      <= cfg_reverse;
    setting_class_gain   <= cfg_class_gain;
    setting_threshold    <= cfg_threshold;
  end

  // --------------------------------------------------------------------------
  // Registration
  // --------------------------------------------------------------------------

  logic        entry_valid;
  logic [15:0] entry_line;
  logic [5:0]  entry_beat;
  logic        reg_valid;
  logic [15:0] reg_line;
  logic [5:0]  reg_beat;
  logic [47:0] reg_q;
  logic [47:0] reg_img;
  logic [3:0]  reg_clear;
  logic [1:0]  reg_class;
  logic        register_busy;

  lane_register u_register (
    .clk_core      (clk_core),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_img      (beat_img),
    .beat_ref      (beat_ref),
    .beat_clear    (beat_clear),
    .beat_class    (beat_class),
    .cfg_fx        (setting_fx),
    .cfg_fy        (setting_fy),
    .lane_index    (lane_index),
    .halo_ref_in   (halo_ref_in),
    .halo_ref_out  (halo_ref_out),
    .entry_valid   (entry_valid),
    .entry_line    (entry_line),
    .entry_beat    (entry_beat),
    .reg_valid     (reg_valid),
    .reg_line      (reg_line),
    .reg_beat      (reg_beat),
    .reg_q         (reg_q),
    .reg_img       (reg_img),
    .reg_clear     (reg_clear),
    .reg_class     (reg_class),
    .register_busy (register_busy)
  );

  // --------------------------------------------------------------------------
  // Background estimate
  // --------------------------------------------------------------------------

  logic [15:0] gain_low;
  logic [15:0] gain_high;
  logic        front_busy;

  lane_background u_background (
    .clk_core           (clk_core),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .advance            (advance),
    .beat_valid         (beat_valid),
    .beat_first         (beat_first),
    .cfg_block_shift    (setting_block_shift),
    .cfg_block_rows     (setting_block_rows),
    .cfg_k              (setting_k),
    .cfg_nmin           (setting_nmin),
    .cfg_init_gain      (setting_init_gain),
    .cfg_grid_seed      (setting_grid_seed),
    .cfg_reverse        (setting_reverse),
    .entry_valid        (entry_valid),
    .entry_line         (entry_line),
    .entry_beat         (entry_beat),
    .reg_valid          (reg_valid),
    .reg_line           (reg_line),
    .reg_beat           (reg_beat),
    .reg_q              (reg_q),
    .reg_img            (reg_img),
    .reg_clear          (reg_clear),
    .register_busy      (register_busy),
    .halo_gain_west_in  (halo_gain_west_in),
    .halo_gain_east_in  (halo_gain_east_in),
    .halo_gain_west_out (halo_gain_west_out),
    .halo_gain_east_out (halo_gain_east_out),
    .gain_low           (gain_low),
    .gain_high          (gain_high),
    .front_busy         (front_busy)
  );

  // --------------------------------------------------------------------------
  // Corrected reference
  // --------------------------------------------------------------------------

  logic        corr_valid;
  logic [15:0] corr_line;
  logic [5:0]  corr_beat;
  logic [47:0] corr_img;
  logic [55:0] corr_ref;
  logic [1:0]  corr_class;

  lane_correct u_correct (
    .clk_core   (clk_core),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .advance    (advance),
    .reg_valid  (reg_valid),
    .reg_line   (reg_line),
    .reg_beat   (reg_beat),
    .reg_q      (reg_q),
    .reg_img    (reg_img),
    .reg_class  (reg_class),
    .gain_low   (gain_low),
    .gain_high  (gain_high),
    .corr_valid (corr_valid),
    .corr_line  (corr_line),
    .corr_beat  (corr_beat),
    .corr_img   (corr_img),
    .corr_ref   (corr_ref),
    .corr_class (corr_class)
  );

  // --------------------------------------------------------------------------
  // Difference
  // --------------------------------------------------------------------------

  logic        diff_valid;
  logic [15:0] diff_line;
  logic [5:0]  diff_beat;
  logic [63:0] diff_top;
  logic [63:0] diff_middle;
  logic [63:0] diff_bottom;
  logic        diff_busy;

  lane_difference u_difference (
    .clk_core       (clk_core),
    .rst_n          (rst_core_n),
    .advance        (advance),
    .scan_en        (scan_en),
    .corr_valid     (corr_valid),
    .corr_line      (corr_line),
    .corr_beat      (corr_beat),
    .corr_img       (corr_img),
    .corr_ref       (corr_ref),
    .corr_class     (corr_class),
    .cfg_class_gain (setting_class_gain),
    .diff_valid     (diff_valid),
    .diff_line      (diff_line),
    .diff_beat      (diff_beat),
    .diff_top       (diff_top),
    .diff_middle    (diff_middle),
    .diff_bottom    (diff_bottom),
    .halo_diff_out  (halo_diff_out),
    .diff_busy      (diff_busy)
  );

  // --------------------------------------------------------------------------
  // Detection
  // --------------------------------------------------------------------------

  logic [3:0]             detect_hit;
  logic [15:0]            detect_line;
  logic [5:0]             detect_beat;
  logic [4*FILTERS-1:0]   detect_mask;
  logic [67:0]            detect_magnitude;
  logic [63:0]            detect_centre;
  logic                   detect_busy;

  lane_detect u_detect (
    .clk_core         (clk_core),
    .rst_n            (rst_core_n),
    .advance          (advance),
    .scan_en          (scan_en),
    .lane_index       (lane_index),
    .diff_valid       (diff_valid),
    .diff_line        (diff_line),
    .diff_beat        (diff_beat),
    .diff_top         (diff_top),
    .diff_middle      (diff_middle),
    .diff_bottom      (diff_bottom),
    .halo_diff_in     (halo_diff_in),
    .cfg_threshold    (setting_threshold),
    .detect_hit       (detect_hit),
    .detect_line      (detect_line),
    .detect_beat      (detect_beat),
    .detect_mask      (detect_mask),
    .detect_magnitude (detect_magnitude),
    .detect_centre    (detect_centre),
    .detect_busy      (detect_busy)
  );

  // --------------------------------------------------------------------------
  // Candidate records
  // --------------------------------------------------------------------------

  logic packer_busy;

  lane_packer u_packer (
    .clk_core         (clk_core),
    .rst_n            (rst_core_n),
    .advance          (advance),
    .scan_en          (scan_en),
    .lane_index       (lane_index),
    .detect_hit       (detect_hit),
    .detect_line      (detect_line),
    .detect_beat      (detect_beat),
    .detect_mask      (detect_mask),
    .detect_magnitude (detect_magnitude),
    .detect_centre    (detect_centre),
    .cand_valid       (cand_valid),
    .cand_ready       (cand_ready),
    .cand_data        (cand_data),
    .hold             (hold),
    .packer_busy      (packer_busy)
  );

  // --------------------------------------------------------------------------
  // Busy, on the free clock
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      busy <= 1'b0;
    else
      busy <= front_busy | diff_busy | detect_busy | packer_busy;
  end

endmodule
