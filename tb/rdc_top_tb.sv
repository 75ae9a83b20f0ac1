// ============================================================================
// rdc_top_tb.sv : self-checking top-level testbench of the comparator
// ============================================================================

module rdc_top_tb;

  import rdc_pkg::FILTERS;
  import rdc_model::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [11:0] ADDRESS_ID         = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL    = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS     = 12'h008;
  localparam logic [11:0] ADDRESS_GEOMETRY   = 12'h010;
  localparam logic [11:0] ADDRESS_OFFSET     = 12'h014;
  localparam logic [11:0] ADDRESS_BACKGROUND = 12'h018;
  localparam logic [11:0] ADDRESS_INIT_GAIN  = 12'h01C;
  localparam logic [11:0] ADDRESS_CLASS_GAIN = 12'h020;
  localparam logic [11:0] ADDRESS_FLAGS      = 12'h024;
  localparam logic [11:0] ADDRESS_THRESHOLD  = 12'h030;
  localparam logic [31:0] ID_VALUE           = 32'h5244_4301;

  localparam int OKAY    = 0;
  localparam int SLVERR  = 2;
  localparam int ABORTED = -1;
  localparam int EITHER  = -2;

  // Edges are numbered from the last one before a reset port changes. A write
  // takes effect WRITE_LATENCY clk_axi edges after its later handshake, and a
  // reset at edge RESET_EDGE of the fall. Edge RESET_EDGE of the rise is the
  // first normal edge, and a COMMIT with its handshake at edge
  // COMMIT_AFTER_RESET of the rise or later starts its swath.
  localparam int WRITE_LATENCY      = 2;
  localparam int RESET_EDGE         = 3;
  localparam int COMMIT_AFTER_RESET = 2;

  // CONTROL and STATUS read 0 from edge RESET_SETTLE of the fall of
  // rst_core_n to edge RESET_EDGE of its rise. A STATUS read shows the core
  // as it stood STATUS_LAG clk_core cycles before its address handshake, one
  // cycle more when edge RESET_EDGE of the last core reset's rise was not a
  // clk_axi edge.
  localparam int RESET_SETTLE = 4;
  localparam int STATUS_LAG   = 2;
  localparam int ERROR_LIMIT  = 20;
  localparam int POLL_LIMIT   = 30000;

  // idle cycles after a reset, and the edges after the fall at which a reset
  // trial requests its COMMIT or its STATUS read
  localparam int RESET_GAP           = 24;
  localparam int COMMIT_REQUEST_EDGE = 20;
  localparam int STATUS_REQUEST_EDGE = 24;

  localparam int FULL_SCALE           = 1023;

  localparam int REFERENCE_PATTERN    = 0;
  localparam int REFERENCE_PLAIN      = 1;
  localparam int REFERENCE_SATURATION = 2;

  localparam int IMAGE_RESIDUAL   = 0;
  localparam int IMAGE_HAZE       = 1;
  localparam int IMAGE_SATURATION = 2;

  localparam int HAZE_RAMP     = 0;
  localparam int HAZE_SAWTOOTH = 1;

  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_HOLD   = 2;

  localparam int READ_EXACT    = 0;
  localparam int READ_RESPONSE = 1;
  localparam int READ_CONTROL  = 2;
  localparam int READ_STATUS   = 3;

  localparam int COMMIT_IDLE    = 0;
  localparam int COMMIT_PENDING = 1;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk_core   = 0;
  logic         clk_axi    = 0;
  logic         rst_core_n = 0;
  logic         rst_axi_n  = 0;
  logic         scan_en;
  logic         scan_mode;
  logic [55:0]  scan_in;
  logic [55:0]  scan_out;

  logic         img_valid;
  logic         img_ready;
  logic [383:0] img_data;

  logic         ref_valid;
  logic         ref_ready;
  logic [319:0] ref_data;
  logic [31:0]  ref_clear;
  logic [15:0]  ref_class;
  logic         ref_sol;
  logic         ref_sos;

  logic         cand_valid;
  logic         cand_ready;
  logic [63:0]  cand_data;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  rdc_top dut (
    .clk_core    (clk_core),
    .clk_axi     (clk_axi),
    .rst_core_n  (rst_core_n),
    .rst_axi_n   (rst_axi_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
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

  // ==========================================================================
  // Run state
  // ==========================================================================

  real          period_ns                 = 0.941;
  string        test_name                 = "workload";
  int           seed                      = 1;
  int           errors                    = 0;
  bit           finished                  = 0;
  longint       core_cycle                = 0;

  rdc_reference model;
  rdc_random    stimulus_random;
  rdc_random    source_random;
  rdc_random    sink_random;
  rdc_random    axi_random;
  rdc_random    traffic_random;

  // swaths in the order they are offered, index = ordinal
  rdc_swath     feed [$];
  int           status_base               = 0;
  int           committed_count           = 0;
  int           record_pointer            = 0;

  int           image_index               = 0;
  int           image_beat                = 0;
  int           reference_index           = 0;
  int           reference_beat            = 0;
  bit           source_hold               = 0;
  int           source_gap_percent        = 0;
  int           source_pause              = 0;

  int           sink_mode                 = 0;
  int           sink_ready_percent        = 0;

  bit           core_started              = 0;
  bit           core_quiet                = 0;
  int           core_edges_low            = 0;
  int           core_third_edge_transfers = 0;
  bit           cand_waiting              = 0;
  logic [63:0]  cand_held                 = '0;
  realtime      last_core_fall            = -1;
  realtime      last_core_rise            = -1;
  realtime      last_axi_fall             = -1;
  realtime      last_axi_rise             = -1;

  int           commit_state              = 0;
  int           commit_target             = 0;
  realtime      commit_time               = -1;
  event         commit_event;

  int           axi_backpressure          = 0;
  bit           traffic_on                = 0;
  bit           traffic_busy              = 0;
  int           traffic_idle_max          = 0;
  int           same_cycle_collisions     = 0;
  int           records_checked           = 0;
  bit           trace_axi                 = 0;
  int           error_limit               = ERROR_LIMIT;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= error_limit)
      finish_run();
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    $display("rdc_top_tb: %s, %0d swaths, %0d records checked, %0d same-cycle register collisions, %0d errors",
             test_name, feed.size(), records_checked, same_cycle_collisions, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("rdc_top_tb: %0d errors", errors);
    end
    $finish;
  endfunction

  // ==========================================================================
  // Clocks: clk_axi rises on every second rising edge of clk_core
  // ==========================================================================

  initial begin
    realtime edge_time;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core  = 0;
    clk_axi   = 0;
    edge_time = 0;
    forever begin
      edge_time = edge_time + period_ns / 2.0;
      #(edge_time - $realtime);
      clk_core = ~clk_core;
      if (clk_core)
        clk_axi = ~clk_axi;
    end
  end

  initial begin
    longint limit = 600000;
    real    period = 0.941;
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("watchdog=%d", limit));
    #(limit * period);
    fail($sformatf("watchdog: run still going after %0d clk_core cycles", limit));
    finish_run();
  end

  // ==========================================================================
  // Register map model
  // ==========================================================================

  logic [31:0] staged [int];

  function automatic bit threshold_address(logic [11:0] address);
    return address >= ADDRESS_THRESHOLD && address <= ADDRESS_THRESHOLD + 12'hC;
  endfunction

  function automatic bit absent_address(logic [11:0] address);
    return threshold_address(address) && int'((address - ADDRESS_THRESHOLD) >> 2) >= FILTERS;
  endfunction

  function automatic bit settings_register(logic [11:0] address);
    if (address[1:0] != 0)
      return 0;
    if (address >= ADDRESS_GEOMETRY && address <= ADDRESS_FLAGS)
      return 1;
    return threshold_address(address) && !absent_address(address);
  endfunction

  function automatic logic [31:0] field_mask(logic [11:0] address);
    case (address)
      ADDRESS_GEOMETRY:   return 32'h0000_7F0F;
      ADDRESS_OFFSET:     return 32'h0000_3F3F;
      ADDRESS_BACKGROUND: return 32'hFFFF_000F;
      ADDRESS_INIT_GAIN:  return 32'h0000_FFFF;
      ADDRESS_CLASS_GAIN: return 32'hFFFF_FFFF;
      ADDRESS_FLAGS:      return 32'h0000_0003;
      default:            return 32'h000F_FFFF;
    endcase
  endfunction

  function automatic int settings_count();
    return 6 + FILTERS;
  endfunction

  function automatic logic [11:0] settings_address(int index);
    if (index < 6)
      return ADDRESS_GEOMETRY + 12'(4 * index);
    return ADDRESS_THRESHOLD + 12'(4 * (index - 6));
  endfunction

  function automatic logic [31:0] settings_word(settings_t s, logic [11:0] address);
    case (address)
      ADDRESS_GEOMETRY:   return {17'b0, s.block_rows, 4'b0, s.block_shift};
      ADDRESS_OFFSET:     return {18'b0, s.fy, 2'b0, s.fx};
      ADDRESS_BACKGROUND: return {s.n_min, 12'b0, s.k};
      ADDRESS_INIT_GAIN:  return {16'b0, s.init_gain};
      ADDRESS_CLASS_GAIN: return s.class_gain;
      ADDRESS_FLAGS:      return {30'b0, s.reverse_rows, s.grid_restart};
      default:            return {12'b0, s.threshold[(address - ADDRESS_THRESHOLD) >> 2]};
    endcase
  endfunction

  function automatic void reset_registers();
    settings_t s = reset_settings();
    for (int i = 0; i < settings_count(); i++)
      staged[settings_address(i)] = settings_word(s, settings_address(i));
    commit_state = COMMIT_IDLE;
  endfunction

  function automatic logic [31:0] merge_strobes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged = old_value;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        merged[8 * b +: 8] = data[8 * b +: 8];
    return merged;
  endfunction

  // ==========================================================================
  // Reset windows seen from the register side
  // ==========================================================================

  // edge number of the clk_core edge at t, counted from the edge after which a port changed
  function automatic int edges_since(realtime t, realtime change);
    return int'($floor((t - change) / period_ns)) + 1;
  endfunction

  // core_cycle of the clk_core edge at t, and the time of the edge of a core_cycle
  function automatic longint edge_cycle(realtime t);
    return longint'(t / period_ns + 0.5);
  endfunction

  function automatic realtime cycle_time(longint cycle);
    return (real'(cycle) - 0.5) * period_ns;
  endfunction

  // A COMMIT whose later write handshake falls from the fall of rst_core_n to
  // edge COMMIT_AFTER_RESET - 1 of its rise is ignored. One written from edge
  // -3 of the fall is dropped at the fall with every pending COMMIT.
  function automatic bit commit_ignored(realtime t);
    if (last_core_fall < 0)
      return 0;
    if (last_core_rise < last_core_fall)
      return 1;
    return edges_since(t, last_core_rise) < COMMIT_AFTER_RESET;
  endfunction

  function automatic bit core_reset_certain(realtime t);
    if (last_core_fall < 0 || edges_since(t, last_core_fall) < RESET_SETTLE)
      return 0;
    if (last_core_rise > last_core_fall)
      return edges_since(t, last_core_rise) <= RESET_EDGE;
    return 1;
  endfunction

  // from the fall until CONTROL and STATUS read 0, where the testbench has
  // already dropped its COMMIT
  function automatic bit reset_unsettled(realtime t);
    int edge_number = edges_since(t, last_core_fall);
    if (last_core_fall < 0 || (last_core_rise > last_core_fall && t > last_core_rise))
      return 0;
    return edge_number >= 1 && edge_number < RESET_SETTLE;
  endfunction

  function automatic int status_lag();
    longint release_edge = longint'($floor(last_core_rise / period_ns - 0.5));
    return STATUS_LAG + int'((release_edge + RESET_EDGE) % 2);
  endfunction

  // ==========================================================================
  // Expected CONTROL.COMMIT: 0, 1, or -1 where either is allowed
  // ==========================================================================

  // COMMIT reads 1 while the swath before its own still runs and 0 from the
  // edge at which the readies of its own swath rise
  function automatic int control_expectation(realtime t, int state, int target);
    rdc_swath previous;
    if (core_reset_certain(t))
      return 0;
    if (reset_unsettled(t))
      return -1;
    if (state == COMMIT_IDLE)
      return 0;
    if (target < feed.size() && feed[target].ready_time >= 0 && feed[target].ready_time < t + period_ns / 2)
      return 0;
    if (target > status_base && target - 1 < feed.size()) begin
      previous = feed[target - 1];
      if (!previous.abandoned && previous.started && !(previous.complete && previous.complete_time < t))
        return 1;
    end
    return -1;
  endfunction

  // ==========================================================================
  // STATUS against the swath history
  // ==========================================================================

  function automatic void check_status(logic [31:0] data, realtime request_time, realtime response_time, int state);
    int      done = data[31:16];
    int      lower = 0;
    int      upper = 0;
    int      count = 0;
    rdc_swath current;
    rdc_swath last;
    realtime fresh = request_time - status_lag() * period_ns;
    bit      all_complete = 1;

    if (data[15:4] != 0)
      fail($sformatf("STATUS reserved bits set: 0x%08h", data));
    if (core_reset_certain(request_time)) begin
      if (data != 0)
        fail($sformatf("STATUS reads 0x%08h during a core reset, expected 0", data));
      return;
    end
    if (reset_unsettled(request_time))
      return;

    for (int s = status_base; s < feed.size(); s++) begin
      rdc_swath sw = feed[s];
      if (sw.abandoned || sw.ready_time < 0)
        continue;
      if (sw.complete && sw.complete_time < fresh - period_ns / 2)
        upper++;
      if (last != null && sw.ready_time < fresh + period_ns / 2)
        lower++;
      if (sw.ready_time < fresh + period_ns / 2)
        current = sw;
      if (!(sw.complete && sw.complete_time < fresh - period_ns / 2))
        all_complete = 0;
      last = sw;
      count++;
    end
    if (done < lower || done > upper)
      fail($sformatf("STATUS.SWATHS_DONE %0d outside %0d to %0d (done only after all records of a swath have left)",
                     done, lower, upper));

    // running swath
    if (current != null)
      check_running(data, current, response_time, fresh);

    // quiet: nothing committed beyond the swaths that have run
    if (state == COMMIT_IDLE && all_complete && committed_count == count + status_base + abandoned_since(status_base) &&
        done == count) begin
      if (count == 0) begin
        if (data != 0)
          fail($sformatf("STATUS 0x%08h with no swath since reset, expected 0", data));
      end
      else
        check_quiet(data, last);
    end
  endfunction

  // RUNNING and GRID_VALID show a swath from its readies to its last record.
  // The latency of a marker bit is not given, so here a bit may not come
  // before its beat, and the bits are compared in full once the swath is done.
  function automatic void check_running(logic [31:0] data, rdc_swath current, realtime response_time, realtime fresh);
    if (current.complete && current.complete_time < fresh - period_ns / 2)
      return;
    if (!data[0])
      fail($sformatf("STATUS.RUNNING 0 while swath %0d runs", current.ordinal));
    if (data[3] != !current.seeded)
      fail($sformatf("STATUS.GRID_VALID %0d while swath %0d runs, expected %0d", data[3], current.ordinal, !current.seeded));
    if (data[1] && !(current.sol_error && current.sol_time < fresh + period_ns / 2))
      fail($sformatf("STATUS.SOL_ERROR set in swath %0d, which had no marker error", current.ordinal));
    if (data[2] && !(current.sos_error && current.sos_time < fresh + period_ns / 2))
      fail($sformatf("STATUS.SOS_ERROR set in swath %0d, which had no marker error", current.ordinal));
  endfunction

  function automatic void check_quiet(logic [31:0] data, rdc_swath last);
    if (data[0])
      fail("STATUS.RUNNING 1 after the last swath is done and no COMMIT is pending");
    if (data[1] != last.sol_error || data[2] != last.sos_error)
      fail($sformatf("STATUS marker errors %b%b after swath %0d, expected %b%b",
                     data[2], data[1], last.ordinal, last.sos_error, last.sol_error));
    if (data[3] != !last.seeded)
      fail($sformatf("STATUS.GRID_VALID %0d after swath %0d, expected %0d", data[3], last.ordinal, !last.seeded));
  endfunction

  function automatic int abandoned_since(int base);
    int count = 0;
    for (int s = base; s < feed.size(); s++)
      if (feed[s].abandoned)
        count++;
    return count;
  endfunction

  // ==========================================================================
  // AXI monitor: responses against the register map
  // ==========================================================================

  typedef struct {
    logic [11:0] address;
    int          kind;
    logic [31:0] data;
    int          response;
    realtime     request_time;
    int          state;
    int          target;
    bit          commit_visible;
    string       note;
  } read_expect_t;

  typedef struct {
    logic [11:0] address;
    logic [31:0] old_word;
    longint      effect;
  } pending_write_t;

  read_expect_t   read_expected [$];
  int             write_expected [$];
  pending_write_t pending_writes [$];
  longint         axi_cycle                 = 0;
  bit             write_address_seen        = 0;
  bit             write_data_seen           = 0;
  logic [11:0]    write_address             = '0;
  logic [31:0]    write_data                = '0;
  logic [3:0]     write_strobe              = '0;
  logic [11:0]    last_write_address        = '0;
  longint         last_write_cycle          = -100;
  logic [31:0]    last_write_data           = '0;
  bit             last_write_changed        = 0;
  logic [11:0]    last_read_address         = '0;
  longint         last_read_cycle           = -100;
  bit             b_waiting                 = 0;
  logic [1:0]     b_held                    = '0;
  bit             r_waiting                 = 0;
  logic [31:0]    r_data_held               = '0;
  logic [1:0]     r_resp_held               = '0;
  int             axi_edges_low             = 0;
  int             axi_edges_high            = 0;
  int             axi_third_edge_handshakes = 0;
  longint         commit_effect             = -100;
  realtime        write_handshake_time      = -1;
  realtime        read_handshake_time       = -1;
  realtime        commit_handshake_time     = -1;
  int             register_read_ages [WRITE_LATENCY + 1] = '{default: 0};
  int             control_read_ages  [WRITE_LATENCY + 1] = '{default: 0};

  // the register side is held in reset from the third edge after the fall
  function automatic bit axi_in_reset();
    return !rst_axi_n && axi_edges_low >= RESET_EDGE;
  endfunction

  function automatic void commit_request();
    int now;
    if (commit_ignored($realtime))
      return;
    if (commit_state != COMMIT_IDLE) begin
      now = control_expectation($realtime, commit_state, commit_target);
      if (now == 1)
        return;
      if (now < 0) begin
        fail("testbench: COMMIT written while COMMIT may or may not read 1");
        return;
      end
    end
    commit_state  = COMMIT_PENDING;
    commit_target = committed_count;
    committed_count++;
    commit_time   = $realtime;
    commit_effect = axi_cycle + WRITE_LATENCY;
    core_quiet    = 0;
    if (commit_target >= feed.size())
      fail("testbench: COMMIT written with no swath queued");
    else
      for (int i = 0; i < settings_count(); i++) begin
        logic [11:0] address = settings_address(i);
        if (staged[address] != settings_word(feed[commit_target].settings, address))
          fail($sformatf("testbench: register 0x%03h holds 0x%08h at COMMIT, swath %0d expects 0x%08h",
                         address, staged[address], commit_target, settings_word(feed[commit_target].settings, address)));
      end
    -> commit_event;
  endfunction

  // staged holds every write at once, and a read before a write takes effect gets the old word
  function automatic logic [31:0] visible_word(logic [11:0] address);
    foreach (pending_writes[i])
      if (pending_writes[i].address == address && pending_writes[i].effect > axi_cycle)
        return pending_writes[i].old_word;
    return staged[address];
  endfunction

  function automatic int apply_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    int          commit_now;
    last_write_changed = 0;
    if (address[1:0] != 0)
      return SLVERR;
    if (address == ADDRESS_ID || address == ADDRESS_STATUS)
      return SLVERR;
    if (address == ADDRESS_CONTROL) begin
      if (strobe[0] && data[0]) begin
        longint previous_effect = commit_effect;
        commit_handshake_time = $realtime;
        commit_request();
        last_write_changed = commit_effect != previous_effect;
      end
      return OKAY;
    end
    if (absent_address(address)) begin
      if (commit_state == COMMIT_IDLE || axi_cycle < commit_effect)
        return OKAY;
      // an absent THRESHOLDn is also in the settings range, so either rule may answer
      return (control_expectation($realtime, commit_state, commit_target) == 0) ? OKAY : EITHER;
    end
    if (!settings_register(address))
      return SLVERR;
    if (commit_state != COMMIT_IDLE && axi_cycle < commit_effect) begin
      fail($sformatf("testbench: settings write to 0x%03h before the COMMIT written at clk_axi edge %0d takes effect",
                     address, commit_effect - WRITE_LATENCY));
      return EITHER;
    end
    if (commit_state != COMMIT_IDLE) begin
      commit_now = control_expectation($realtime, commit_state, commit_target);
      if (commit_now == 1)
        return SLVERR;
      if (commit_now == 0)
        commit_state = COMMIT_IDLE;
      else begin
        fail($sformatf("testbench: settings write to 0x%03h while COMMIT may or may not read 1", address));
        return EITHER;
      end
    end
    merged = merge_strobes(staged[address], data, strobe) & field_mask(address);
    if (address == ADDRESS_GEOMETRY && (merged[3:0] < 4 || merged[3:0] > 10 || merged[14:8] < 1 || merged[14:8] > 64))
      return SLVERR;
    if (merged != staged[address]) begin
      pending_writes.push_back('{address: address, old_word: staged[address], effect: axi_cycle + WRITE_LATENCY});
      last_write_changed = 1;
    end
    staged[address] = merged;
    return OKAY;
  endfunction

  function automatic read_expect_t read_expectation(logic [11:0] address);
    read_expect_t e;
    longint       age = axi_cycle - last_write_cycle;
    e.address        = address;
    e.request_time   = $realtime;
    e.state          = commit_state;
    e.target         = commit_target;
    e.commit_visible = 0;
    e.data           = 0;
    e.response       = OKAY;
    e.kind           = READ_EXACT;
    e.note           = "";
    if (address == last_write_address && last_write_changed && age >= 1 && age <= WRITE_LATENCY) begin
      e.note = $sformatf(" (read accepted %0d clk_axi cycles after the write of 0x%08h at %0.3f ns)",
                         age, last_write_data, $realtime - 2 * age * period_ns);
      if (address == ADDRESS_CONTROL)
        control_read_ages[age]++;
      else
        register_read_ages[age]++;
    end
    if (address[1:0] != 0) begin
      e.kind     = READ_RESPONSE;
      e.response = SLVERR;
    end
    else if (address == ADDRESS_ID)
      e.data = ID_VALUE;
    else if (address == ADDRESS_CONTROL) begin
      e.kind = READ_CONTROL;
      // a COMMIT reads 0 until it takes effect and 1 at that edge, since no swath can load it earlier
      if (axi_cycle < commit_effect)
        e.state = COMMIT_IDLE;
      else if (axi_cycle == commit_effect && commit_state == COMMIT_PENDING)
        e.commit_visible = 1;
    end
    else if (address == ADDRESS_STATUS)
      e.kind = READ_STATUS;
    else if (absent_address(address))
      e.data = 0;
    else if (settings_register(address))
      e.data = visible_word(address);
    else
      e.response = SLVERR;
    return e;
  endfunction

  function automatic void check_read(read_expect_t e, logic [31:0] data, logic [1:0] response);
    int expected;
    if (e.response >= 0 && int'(response) != e.response) begin
      fail($sformatf("read of 0x%03h: response %0d, expected %0d", e.address, response, e.response));
      return;
    end
    case (e.kind)
      READ_EXACT:
        if (data != e.data)
          fail($sformatf("read of 0x%03h: 0x%08h, expected 0x%08h%s", e.address, data, e.data, e.note));
      READ_CONTROL: begin
        if (data[31:1] != 0)
          fail($sformatf("CONTROL reads 0x%08h, bits above COMMIT set", data));
        expected = control_expectation(e.request_time, e.state, e.target);
        if (e.commit_visible && !core_reset_certain(e.request_time) && !reset_unsettled(e.request_time))
          expected = 1;
        if (expected >= 0 && int'(data[0]) != expected) begin
          fail($sformatf("CONTROL.COMMIT reads %0d, expected %0d%s", data[0], expected, e.note));
          return;
        end
        if (!data[0] && commit_state == COMMIT_PENDING && e.state == COMMIT_PENDING && e.target == commit_target)
          commit_state = COMMIT_IDLE;
      end
      READ_STATUS:
        check_status(data, e.request_time, $realtime, e.state);
      default: ;
    endcase
  endfunction

  function automatic void clear_axi_state();
    write_address_seen = 0;
    write_data_seen    = 0;
    read_expected.delete();
    write_expected.delete();
    pending_writes.delete();
    b_waiting          = 0;
    r_waiting          = 0;
    last_write_changed = 0;
    commit_effect      = -100;
    reset_registers();
  endfunction

  task automatic axi_monitor();
    read_expect_t e;
    axi_cycle++;
    if (rst_axi_n) begin
      axi_edges_low = 0;
      axi_edges_high++;
    end
    else begin
      axi_edges_low++;
      axi_edges_high = 0;
    end

    // from the edge after the third of the fall to the last edge in reset,
    // every ready and valid output is 0
    if ((!rst_axi_n && axi_edges_low > RESET_EDGE) || (rst_axi_n && axi_edges_high < RESET_EDGE)) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
        fail($sformatf("AXI output 1 while the register reset holds (awready %0d wready %0d arready %0d bvalid %0d rvalid %0d at edge %0d of the %s at %0.3f ns)",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid,
                       rst_axi_n ? axi_edges_high : axi_edges_low, rst_axi_n ? "rise" : "fall",
                       rst_axi_n ? last_axi_rise : last_axi_fall));
      clear_axi_state();
      return;
    end

    // outputs are not judged before the power-up reset has acted
    if (!rst_axi_n && last_axi_rise < 0) begin
      clear_axi_state();
      return;
    end

    while (pending_writes.size() > 0 && pending_writes[0].effect <= axi_cycle)
      void'(pending_writes.pop_front());

    // handshake rules on the responses
    if (b_waiting && (!axi_bvalid || axi_bresp != b_held))
      fail("axi_bvalid fell or axi_bresp changed before its handshake");
    if (r_waiting && (!axi_rvalid || axi_rdata != r_data_held || axi_rresp != r_resp_held))
      fail("axi_rvalid fell or axi_rdata changed before its handshake");
    if (axi_bvalid && write_expected.size() == 0)
      fail("axi_bvalid with no write outstanding");
    if (axi_rvalid && read_expected.size() == 0)
      fail("axi_rvalid with no read outstanding");

    // responses
    if (axi_bvalid && axi_bready && write_expected.size() > 0) begin
      int expected = write_expected.pop_front();
      if (expected >= 0 && int'(axi_bresp) != expected)
        fail($sformatf("write response %0d, expected %0d", axi_bresp, expected));
    end
    if (axi_rvalid && axi_rready && read_expected.size() > 0) begin
      e = read_expected.pop_front();
      check_read(e, axi_rdata, axi_rresp);
    end
    b_waiting   = axi_bvalid && !axi_bready;
    b_held      = axi_bresp;
    r_waiting   = axi_rvalid && !axi_rready;
    r_data_held = axi_rdata;
    r_resp_held = axi_rresp;

    // requests taken at the third edge get no response
    if (!rst_axi_n && axi_edges_low == RESET_EDGE) begin
      if ((axi_awvalid && axi_awready) || (axi_wvalid && axi_wready) || (axi_arvalid && axi_arready)) begin
        axi_third_edge_handshakes++;
        $display("%0.3f ns: AXI handshake at the third edge of the register reset (aw %0d w %0d ar %0d)", $realtime,
                 axi_awvalid && axi_awready, axi_wvalid && axi_wready, axi_arvalid && axi_arready);
      end
      clear_axi_state();
      return;
    end

    // requests; a read taken with a write in one cycle sees the old value
    if (axi_arvalid && axi_arready) begin
      read_handshake_time = $realtime;
      read_expected.push_back(read_expectation(axi_araddr));
      if (trace_axi)
        $display("%0.3f ns: read 0x%03h", $realtime, axi_araddr);
      last_read_address = axi_araddr;
      last_read_cycle   = axi_cycle;
    end
    if (axi_awvalid && axi_awready) begin
      if (write_address_seen)
        fail("a second write address was taken before the first write completed");
      write_address_seen = 1;
      write_address      = axi_awaddr;
    end
    if (axi_wvalid && axi_wready) begin
      if (write_data_seen)
        fail("a second write data beat was taken before the first write completed");
      write_data_seen = 1;
      write_data      = axi_wdata;
      write_strobe    = axi_wstrb;
    end
    if (write_address_seen && write_data_seen) begin
      write_handshake_time = $realtime;
      write_expected.push_back(apply_write(write_address, write_data, write_strobe));
      if (last_write_changed) begin
        last_write_address = write_address;
        last_write_cycle   = axi_cycle;
        last_write_data    = write_data;
        if (last_read_cycle == axi_cycle && last_read_address == write_address) begin
          same_cycle_collisions++;
          if (write_address == ADDRESS_CONTROL)
            control_read_ages[0]++;
          else
            register_read_ages[0]++;
        end
      end
      if (trace_axi)
        $display("%0.3f ns: write 0x%03h data 0x%08h strobe %b -> expect %0d, staged 0x%08h", $realtime,
                 write_address, write_data, write_strobe, write_expected[$], staged.exists(write_address) ? staged[write_address] : 0);
      write_address_seen = 0;
      write_data_seen    = 0;
    end
  endtask

  // ==========================================================================
  // AXI master
  // ==========================================================================

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          address_delay;
    int          data_delay;
    int          tag;
  } write_request_t;

  typedef struct {
    logic [11:0] address;
    int          delay;
    int          tag;
  } read_request_t;

  write_request_t write_requests [$];
  read_request_t  read_requests  [$];
  int             write_results  [int];
  int             read_results   [int];
  logic [31:0]    read_values    [int];
  int             next_tag       = 0;

  bit             write_active   = 0;
  write_request_t write_current  = '{default: 0};
  bit             aw_done        = 0;
  bit             w_done         = 0;
  bit             aw_presenting  = 0;
  bit             w_presenting   = 0;
  int             aw_wait        = 0;
  int             w_wait         = 0;

  bit             read_active    = 0;
  read_request_t  read_current   = '{default: 0};
  bit             ar_done        = 0;
  bit             ar_presenting  = 0;
  int             ar_wait        = 0;

  task automatic axi_write_engine();
    if (axi_in_reset() || (!rst_axi_n && last_axi_rise < 0)) begin
      axi_awvalid <= 0;
      axi_wvalid  <= 0;
      axi_bready  <= 0;
      aw_presenting = 0;
      w_presenting  = 0;
      if (write_active)
        write_results[write_current.tag] = ABORTED;
      foreach (write_requests[i])
        write_results[write_requests[i].tag] = ABORTED;
      write_requests.delete();
      write_active = 0;
      return;
    end
    if (write_active) begin
      if (axi_awvalid && axi_awready) begin
        aw_done       = 1;
        aw_presenting = 0;
        axi_awvalid  <= 0;
      end
      if (axi_wvalid && axi_wready) begin
        w_done       = 1;
        w_presenting = 0;
        axi_wvalid  <= 0;
      end
      if (axi_bvalid && axi_bready) begin
        write_results[write_current.tag] = axi_bresp;
        write_active = 0;
      end
    end
    if (!write_active && write_requests.size() > 0) begin
      write_current = write_requests.pop_front();
      write_active  = 1;
      aw_done       = 0;
      w_done        = 0;
      aw_wait       = write_current.address_delay;
      w_wait        = write_current.data_delay;
    end
    if (write_active) begin
      if (!aw_done && !aw_presenting) begin
        if (aw_wait == 0) begin
          axi_awvalid  <= 1;
          axi_awaddr   <= write_current.address;
          aw_presenting = 1;
        end
        else
          aw_wait--;
      end
      if (!w_done && !w_presenting) begin
        if (w_wait == 0) begin
          axi_wvalid  <= 1;
          axi_wdata   <= write_current.data;
          axi_wstrb   <= write_current.strobe;
          w_presenting = 1;
        end
        else
          w_wait--;
      end
    end
    axi_bready <= (axi_backpressure == 0) || !axi_random.chance(axi_backpressure);
  endtask

  task automatic axi_read_engine();
    if (axi_in_reset() || (!rst_axi_n && last_axi_rise < 0)) begin
      axi_arvalid <= 0;
      axi_rready  <= 0;
      ar_presenting = 0;
      if (read_active)
        read_results[read_current.tag] = ABORTED;
      foreach (read_requests[i])
        read_results[read_requests[i].tag] = ABORTED;
      read_requests.delete();
      read_active = 0;
      return;
    end
    if (read_active) begin
      if (axi_arvalid && axi_arready) begin
        ar_done       = 1;
        ar_presenting = 0;
        axi_arvalid  <= 0;
      end
      if (axi_rvalid && axi_rready) begin
        read_values[read_current.tag]  = axi_rdata;
        read_results[read_current.tag] = axi_rresp;
        read_active = 0;
      end
    end
    if (!read_active && read_requests.size() > 0) begin
      read_current = read_requests.pop_front();
      read_active  = 1;
      ar_done      = 0;
      ar_wait      = read_current.delay;
    end
    if (read_active && !ar_done && !ar_presenting) begin
      if (ar_wait == 0) begin
        axi_arvalid  <= 1;
        axi_araddr   <= read_current.address;
        ar_presenting = 1;
      end
      else
        ar_wait--;
    end
    axi_rready <= (axi_backpressure == 0) || !axi_random.chance(axi_backpressure);
  endtask

  always @(posedge clk_axi) begin
    axi_monitor();
    axi_write_engine();
    axi_read_engine();
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output int response,
                           input logic [3:0] strobe = 4'hF, input int address_delay = 0, input int data_delay = 0);
    write_request_t request;
    request.address       = address;
    request.data          = data;
    request.strobe        = strobe;
    request.address_delay = address_delay;
    request.data_delay    = data_delay;
    request.tag           = next_tag++;
    write_requests.push_back(request);
    while (!write_results.exists(request.tag))
      @(posedge clk_axi);
    response = write_results[request.tag];
    write_results.delete(request.tag);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output int response,
                          input int delay = 0);
    read_request_t request;
    request.address = address;
    request.delay   = delay;
    request.tag     = next_tag++;
    read_requests.push_back(request);
    while (!read_results.exists(request.tag))
      @(posedge clk_axi);
    response = read_results[request.tag];
    data     = read_values.exists(request.tag) ? read_values[request.tag] : 0;
    read_results.delete(request.tag);
    read_values.delete(request.tag);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    int response;
    axi_write(address, data, response, strobe);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    int response;
    axi_read(address, data, response);
  endtask

  task automatic wait_axi_idle();
    while (write_active || read_active || write_requests.size() > 0 || read_requests.size() > 0 || traffic_busy)
      @(posedge clk_axi);
  endtask

  // background register traffic: reads everywhere, writes only where they change nothing
  task automatic axi_traffic();
    logic [11:0] address;
    logic [31:0] data;
    int          response;
    forever begin
      while (!traffic_on)
        @(posedge clk_axi);
      traffic_busy = 1;
      case (traffic_random.range(0, 9))
        0:       address = ADDRESS_ID;
        1, 2:    address = ADDRESS_STATUS;
        3:       address = ADDRESS_CONTROL;
        4:       address = traffic_random.chance(50) ? 12'h00C : 12'h028;
        5:       address = 12'(traffic_random.range(0, 4095));
        6:       address = (FILTERS < 4) ? ADDRESS_THRESHOLD + 12'(4 * traffic_random.range(FILTERS, 3)) : ADDRESS_ID;
        default: address = settings_address(traffic_random.range(0, settings_count() - 1));
      endcase
      if (traffic_random.chance(15)) begin
        if (address[1:0] == 0 && (settings_register(address) || address == ADDRESS_CONTROL))
          address = ADDRESS_STATUS;
        axi_write(address, traffic_random.next(), response, 4'(traffic_random.range(0, 15)));
      end
      else
        axi_read(address, data, response);
      traffic_busy = 0;
      repeat (traffic_random.range(0, traffic_idle_max))
        @(posedge clk_axi);
    end
  endtask

  // ==========================================================================
  // Beat packing
  // ==========================================================================

  function automatic logic [383:0] image_word(rdc_swath sw, int beat);
    logic [383:0] word;
    int line = beat / BEATS;
    int offset = beat % BEATS;
    for (int lane = 0; lane < LANES; lane++)
      for (int p = 0; p < 4; p++)
        word[48 * lane + 12 * p +: 12] = 12'(sw.image[sw.at(line, lane * LANE_COLUMNS + 4 * offset + p)]);
    return word;
  endfunction

  task automatic drive_reference_beat(rdc_swath sw, int beat);
    logic [319:0] data;
    logic [31:0]  clear;
    logic [15:0]  classes;
    int line = beat / BEATS;
    int offset = beat % BEATS;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int p = 0; p < 4; p++) begin
        int x = lane * LANE_COLUMNS + 4 * offset + p;
        data[40 * lane + 10 * p +: 10] = 10'(sw.reference[sw.at(line, x)]);
        clear[4 * lane + p]            = sw.clear[sw.at(line, x)];
      end
      classes[2 * lane +: 2] = 2'(sw.class_index[line * GROUPS + (lane * LANE_COLUMNS + 4 * offset) / 4]);
    end
    ref_data  <= data;
    ref_clear <= clear;
    ref_class <= classes;
    ref_sol   <= (offset == 0) ^ sw.sol_wrong.exists(beat);
    ref_sos   <= (beat == 0) ^ sw.sos_wrong.exists(beat);
  endtask

  // ==========================================================================
  // Core side: sources, sink and record checks in one process
  // ==========================================================================

  function automatic void update_complete(rdc_swath sw);
    if (sw.complete)
      return;
    if (sw.image_beats == sw.beats() && sw.reference_beats == sw.beats() && sw.records_left() == 0) begin
      sw.complete      = 1;
      sw.complete_time = $realtime;
    end
  endfunction

  function automatic void swath_start(rdc_swath sw);
    sw.started    = 1;
    sw.start_time = $realtime;
    if (sw.ordinal >= committed_count)
      fail($sformatf("swath %0d accepted a beat with no COMMIT for it", sw.ordinal));
    for (int p = sw.ordinal - 1; p >= status_base; p--)
      if (!feed[p].abandoned) begin
        if (!feed[p].complete)
          fail($sformatf("swath %0d started before swath %0d was done (beats %0d/%0d, records %0d left)",
                         sw.ordinal, p, feed[p].image_beats, feed[p].reference_beats, feed[p].records_left()));
        break;
      end
    $display("%0.1f ns: swath %0d (%s) starts: %0d lines, %0s, %0d records expected",
             $realtime, sw.ordinal, sw.name, sw.lines, sw.seeded ? "seeded from G0" : "grid read", sw.record_count);
  endfunction

  function automatic void observe_ready();
    if (!core_started)
      return;
    if (img_ready && image_index < feed.size() && feed[image_index].ready_time < 0)
      feed[image_index].ready_time = $realtime;
    if (ref_ready && reference_index < feed.size() && feed[reference_index].ready_time < 0)
      feed[reference_index].ready_time = $realtime;
  endfunction

  function automatic void observe_image();
    rdc_swath sw;
    if (!core_started)
      return;
    if (!(img_valid && img_ready))
      return;
    if (image_index >= feed.size()) begin
      fail("image beat accepted with nothing offered");
      return;
    end
    sw = feed[image_index];
    if (!sw.started)
      swath_start(sw);
    if (sw.image_beats == 0)
      sw.first_image_cycle = core_cycle;
    sw.last_image_cycle = core_cycle;
    sw.image_beats++;
    image_beat++;
    if (image_beat == sw.beats()) begin
      image_index++;
      image_beat = 0;
      update_complete(sw);
    end
  endfunction

  function automatic void observe_reference();
    rdc_swath sw;
    if (!core_started)
      return;
    if (!(ref_valid && ref_ready))
      return;
    if (reference_index >= feed.size()) begin
      fail("reference beat accepted with nothing offered");
      return;
    end
    sw = feed[reference_index];
    if (!sw.started)
      swath_start(sw);
    if (sw.sol_wrong.exists(reference_beat) && !sw.sol_error) begin
      sw.sol_error = 1;
      sw.sol_time  = $realtime;
    end
    if (sw.sos_wrong.exists(reference_beat) && !sw.sos_error) begin
      sw.sos_error = 1;
      sw.sos_time  = $realtime;
    end
    sw.reference_beats++;
    reference_beat++;
    if (reference_beat == sw.beats()) begin
      reference_index++;
      reference_beat = 0;
      update_complete(sw);
    end
  endfunction

  function automatic rdc_swath record_owner();
    while (record_pointer < feed.size()) begin
      if (!feed[record_pointer].abandoned && !feed[record_pointer].complete)
        break;
      record_pointer++;
    end
    if (record_pointer >= feed.size())
      return null;
    if (!feed[record_pointer].started)
      return null;
    return feed[record_pointer];
  endfunction

  function automatic void check_record(logic [63:0] record);
    rdc_swath    sw;
    logic [63:0] expected;
    int          column = record[10:0];
    int          lane;
    records_checked++;
    if (column < 1 || column > COLUMNS - 2) begin
      fail($sformatf("record outside the window columns: %s", record_text(record)));
      return;
    end
    lane = record_lane(record);
    sw = record_owner();
    if (sw == null) begin
      fail($sformatf("record with no swath running: %s", record_text(record)));
      return;
    end
    if (sw.records[lane].size() == 0) begin
      fail($sformatf("swath %0d lane %0d: unexpected record %s", sw.ordinal, lane, record_text(record)));
      return;
    end
    expected = sw.records[lane][0];
    if (record[26:0] != expected[26:0]) begin
      // report a missing record as missing and an extra one as extra
      int found = -1;
      foreach (sw.records[lane][i])
        if (sw.records[lane][i][26:0] == record[26:0]) begin
          found = i;
          break;
        end
      if (found < 0) begin
        fail($sformatf("swath %0d lane %0d: unexpected record %s, next expected %s", sw.ordinal, lane,
                       record_text(record), record_text(expected)));
        return;
      end
      for (int i = 0; i < found; i++) begin
        fail($sformatf("swath %0d lane %0d: missing record %s (seen instead %s)", sw.ordinal, lane,
                       record_text(sw.records[lane][0]), record_text(record)));
        void'(sw.records[lane].pop_front());
        sw.records_seen++;
      end
      expected = sw.records[lane][0];
    end
    void'(sw.records[lane].pop_front());
    sw.records_seen++;
    if (record !== expected)
      fail($sformatf("swath %0d lane %0d: record %s, expected %s", sw.ordinal, lane,
                     record_text(record), record_text(expected)));
    update_complete(sw);
  endfunction

  function automatic void observe_candidate();
    if (!core_started)
      return;
    if (cand_waiting && rst_core_n) begin
      if (!cand_valid)
        fail("cand_valid fell before its handshake");
      else if (cand_data !== cand_held)
        fail("cand_data changed before its handshake");
    end
    if (cand_valid && cand_ready)
      check_record(cand_data);
    cand_waiting = cand_valid && !cand_ready;
    cand_held    = cand_data;
  endfunction

  // core_edges_low counts the clk_core edges since rst_core_n fell, this one included
  function automatic void observe_reset();
    if (!rst_core_n || core_quiet)
      core_edges_low++;
    else
      core_edges_low = 0;

    // power-up state is random until the reset takes effect at the third edge
    if (!core_started) begin
      if (rst_core_n || core_edges_low <= RESET_EDGE)
        return;
      core_started = 1;
    end
    if (!rst_core_n && core_edges_low == RESET_EDGE && ((img_valid && img_ready) || (ref_valid && ref_ready))) begin
      core_third_edge_transfers++;
      $display("%0.3f ns: beat taken at the third edge of the core reset (image %0d reference %0d)", $realtime,
               img_valid && img_ready, ref_valid && ref_ready);
    end
    if (!rst_core_n && core_edges_low > RESET_EDGE)
      core_quiet = 1;
    if (core_quiet && (img_ready || ref_ready || cand_valid))
      fail($sformatf("img_ready %0d ref_ready %0d cand_valid %0d at edge %0d since rst_core_n fell at %0.3f ns (port now %0d), before a new swath",
                     img_ready, ref_ready, cand_valid, core_edges_low, last_core_fall, rst_core_n));

    // a ready output with every committed swath delivered on its port
    if (rst_core_n && last_core_rise >= 0 && !core_quiet) begin
      if (img_ready && image_index >= feed.size())
        fail("img_ready 1 with every committed swath's image beats taken");
      if (ref_ready && reference_index >= feed.size())
        fail("ref_ready 1 with every committed swath's reference beats taken");
    end
  endfunction

  function automatic void skip_abandoned();
    while (image_beat == 0 && image_index < feed.size() && !(img_valid && !img_ready)) begin
      if (!feed[image_index].abandoned)
        break;
      image_index++;
    end
    while (reference_beat == 0 && reference_index < feed.size() && !(ref_valid && !ref_ready)) begin
      if (!feed[reference_index].abandoned)
        break;
      reference_index++;
    end
  endfunction

  // sources keep offering until the core reset takes effect, to probe its third edge
  task automatic drive_sources();
    if (source_hold && (rst_core_n || core_edges_low >= RESET_EDGE)) begin
      img_valid <= 0;
      ref_valid <= 0;
      return;
    end
    skip_abandoned();
    if (source_pause > 0 && !(img_valid && !img_ready) && !(ref_valid && !ref_ready)) begin
      source_pause--;
      img_valid <= 0;
      ref_valid <= 0;
      return;
    end
    if (!(img_valid && !img_ready)) begin
      if (image_index < feed.size() && !source_random.chance(source_gap_percent)) begin
        img_valid <= 1;
        img_data  <= image_word(feed[image_index], image_beat);
      end
      else
        img_valid <= 0;
    end
    if (!(ref_valid && !ref_ready)) begin
      if (reference_index < feed.size() && !source_random.chance(source_gap_percent)) begin
        ref_valid <= 1;
        drive_reference_beat(feed[reference_index], reference_beat);
      end
      else
        ref_valid <= 0;
    end
  endtask

  task automatic drive_sink();
    case (sink_mode)
      SINK_HOLD:   cand_ready <= 0;
      SINK_RANDOM: cand_ready <= sink_random.chance(sink_ready_percent);
      default:     cand_ready <= 1;
    endcase
  endtask

  always @(posedge clk_core) begin
    core_cycle++;
    observe_reset();
    observe_ready();
    observe_image();
    observe_reference();
    observe_candidate();
    drive_sources();
    drive_sink();
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  typedef struct packed {
    int reference_style;
    int dark_last_line;
    int bright_first_line;
    int image_style;
    int haze_shape;
    int haze_base;
    int haze_column;
    int haze_line;
    int noise;
    int defects;
    int band_first;
    int band_last;
    int band_width;
    int band_amplitude;
    int band_lane;
    int particles;
  } stimulus_t;

  typedef struct packed {
    int line;
    int column;
    int amplitude;
  } defect_t;

  function automatic stimulus_t base_stimulus(int reference_style, int image_style);
    stimulus_t st    = '0;
    st.reference_style = reference_style;
    st.image_style   = image_style;
    st.haze_base     = 16384;
    st.band_first    = -1;
    st.band_last     = -2;
    st.band_lane     = -1;
    return st;
  endfunction

  function automatic settings_t swath_settings(int shift, int rows);
    settings_t s  = reset_settings();
    s.block_shift = shift;
    s.block_rows  = rows;
    return s;
  endfunction

  function automatic void paint_reference(rdc_swath sw, stimulus_t st);
    for (int y = 0; y < sw.lines; y++)
      for (int x = 0; x < COLUMNS; x++) begin
        int ripple = ((x * 7 + y * 13) % 41) - 20;
        int level;
        case (st.reference_style)
          REFERENCE_SATURATION: level = 240 + ripple / 4;
          REFERENCE_PLAIN:      level = 700 + ripple;
          default:              level = 760 + ripple;
        endcase
        sw.reference[sw.at(y, x)] = level;
        sw.clear[sw.at(y, x)]     = 1;
      end
    if (st.reference_style == REFERENCE_PATTERN)
      repeat (sw.lines * 3) begin
        int width  = stimulus_random.range(2, 48);
        int tall   = stimulus_random.range(1, 10);
        int left   = stimulus_random.range(0, COLUMNS - 1);
        int top    = stimulus_random.range(0, sw.lines - 1);
        int level  = stimulus_random.range(16, 40);
        for (int y = top; y < top + tall && y < sw.lines; y++)
          for (int x = left; x < left + width && x < COLUMNS; x++) begin
            sw.reference[sw.at(y, x)] = level;
            sw.clear[sw.at(y, x)]     = 0;
          end
      end
    // one full-scale clear patch of 4 x 4 pixels per lane
    for (int lane = 0; lane < LANES && st.particles != 0; lane++) begin
      int top  = stimulus_random.range(2, sw.lines - 6);
      int left = lane * LANE_COLUMNS + stimulus_random.range(2, LANE_COLUMNS - 6);
      for (int y = top; y < top + 4; y++)
        for (int x = left; x < left + 4; x++) begin
          sw.reference[sw.at(y, x)] = FULL_SCALE;
          sw.clear[sw.at(y, x)]     = 1;
        end
    end
    if (st.dark_last_line)
      for (int x = 0; x < COLUMNS; x++) begin
        sw.reference[sw.at(sw.lines - 1, x)] = 0;
        sw.clear[sw.at(sw.lines - 1, x)]     = 0;
      end
    if (st.bright_first_line)
      for (int x = 0; x < COLUMNS; x++) begin
        sw.reference[sw.at(0, x)] = 900;
        sw.clear[sw.at(0, x)]     = 1;
      end
    for (int y = 0; y < sw.lines; y++)
      for (int g = 0; g < GROUPS; g++) begin
        int count = 0;
        for (int p = 0; p < 4; p++)
          count += sw.clear[sw.at(y, 4 * g + p)];
        if (stimulus_random.chance(6))
          sw.class_index[y * GROUPS + g] = 3;
        else
          sw.class_index[y * GROUPS + g] = (count == 4) ? 0 : (count == 0) ? 1 : 2;
      end
  endfunction

  function automatic int haze_at(rdc_swath sw, stimulus_t st, int y, int x);
    int along = (st.haze_shape == HAZE_SAWTOOTH) ? (x % LANE_COLUMNS) * 8 : x;
    return st.haze_base + (st.haze_column * along) / COLUMNS + (st.haze_line * y) / sw.lines;
  endfunction

  function automatic void paint_image(rdc_swath sw, stimulus_t st);
    for (int y = 0; y < sw.lines; y++)
      for (int x = 0; x < COLUMNS; x++) begin
        int i = sw.at(y, x);
        int value;
        case (st.image_style)
          IMAGE_HAZE:       value = (sw.registered[i] * haze_at(sw, st, y, x) + 8192) >>> 14;
          IMAGE_SATURATION: value = ((x / 16) % 4 == 1) ? 4 * sw.registered[i] : sw.corrected[i];
          default:          value = sw.corrected[i];
        endcase
        if (st.noise > 0)
          value += stimulus_random.range(-st.noise, st.noise);
        if (st.particles != 0 && sw.reference[i] == FULL_SCALE)
          value = 0;
        if (y >= st.band_first && y <= st.band_last && (x % 64) < st.band_width &&
            (st.band_lane < 0 || x / LANE_COLUMNS == st.band_lane))
          value += stimulus_random.chance(50) ? stimulus_random.range(1, st.band_amplitude)
                                              : -stimulus_random.range(1, st.band_amplitude);
        sw.image[i] = clamp(value, 0, 4095);
      end
  endfunction

  function automatic void add_defect(rdc_swath sw, defect_t d);
    int i = sw.at(d.line, d.column);
    sw.image[i] = clamp(sw.image[i] + d.amplitude, 0, 4095);
  endfunction

  function automatic rdc_swath build_swath(string label, settings_t s, stimulus_t st, defect_t extra [$]);
    rdc_swath sw = new(s, label);
    paint_reference(sw, st);
    model.prepare(sw);
    paint_image(sw, st);
    foreach (extra[i])
      add_defect(sw, extra[i]);
    for (int lane = 0; lane < LANES; lane++)
      repeat (st.defects) begin
        defect_t d;
        d.line      = stimulus_random.range(1, sw.lines - 2);
        d.column    = lane * LANE_COLUMNS + stimulus_random.range(0, LANE_COLUMNS - 1);
        d.amplitude = stimulus_random.range(300, 900) * (stimulus_random.chance(50) ? 1 : -1);
        add_defect(sw, d);
      end
    model.evaluate(sw);
    return sw;
  endfunction

  // the swath again after a core reset: same data, the grid now invalid
  function automatic rdc_swath rebuild_swath(rdc_swath old);
    rdc_swath sw = old.duplicate({old.name, " again"});
    model.prepare(sw);
    model.evaluate(sw);
    return sw;
  endfunction

  function automatic defect_t defect(int line, int column, int amplitude);
    defect_t d;
    d.line      = line;
    d.column    = column;
    d.amplitude = amplitude;
    return d;
  endfunction

  // ==========================================================================
  // Host sequences
  // ==========================================================================

  task automatic write_settings(settings_t s);
    for (int i = 0; i < settings_count(); i++)
      write_register(settings_address(i), settings_word(s, settings_address(i)));
  endtask

  task automatic append_swath(rdc_swath sw);
    sw.ordinal = feed.size();
    feed.push_back(sw);
  endtask

  // settings, offer, COMMIT; the previous COMMIT must have been taken
  task automatic queue_swath(rdc_swath sw);
    write_settings(sw.settings);
    append_swath(sw);
    write_register(ADDRESS_CONTROL, 1);
  endtask

  task automatic wait_loaded();
    logic [31:0] data;
    int          polls = 0;
    do begin
      read_register(ADDRESS_CONTROL, data);
      polls++;
      if (polls > POLL_LIMIT) begin
        fail("CONTROL.COMMIT never returned to 0");
        finish_run();
      end
    end while (data[0]);
  endtask

  function automatic int swaths_to_finish();
    int count = 0;
    for (int s = status_base; s < committed_count && s < feed.size(); s++)
      if (!feed[s].abandoned)
        count++;
    return count;
  endfunction

  task automatic wait_done();
    logic [31:0] data;
    int          polls = 0;
    int          target = swaths_to_finish();
    do begin
      read_register(ADDRESS_STATUS, data);
      polls++;
      if (polls > POLL_LIMIT) begin
        fail($sformatf("STATUS.SWATHS_DONE stays at %0d, expected %0d", data[31:16], target));
        finish_run();
      end
    end while (int'(data[31:16]) < target);
  endtask

  task automatic run_swath(rdc_swath sw);
    queue_swath(sw);
    wait_loaded();
    wait_done();
  endtask

  // COMMIT with a CONTROL read requested delay cycles later
  task automatic commit_with_read(int delay);
    fork
      write_register(ADDRESS_CONTROL, 1);
      begin
        logic [31:0] value;
        int          response;
        axi_read(ADDRESS_CONTROL, value, response, delay);
      end
    join
  endtask

  function automatic void plant_markers(rdc_swath sw, int kind);
    if (kind[0]) begin
      sw.sol_wrong[5 * BEATS]      = 1;
      sw.sol_wrong[7 * BEATS + 13] = 1;
    end
    if (kind[1]) begin
      sw.sos_wrong[9 * BEATS]      = 1;
      sw.sos_wrong[11 * BEATS + 40] = 1;
    end
  endfunction

  function automatic int missing_offset(bit offsets [int]);
    for (int offset = 0; offset <= 20; offset += 2)
      if (!offsets.exists(offset))
        return offset;
    return -1;
  endfunction

  // COMMIT of the next swath with STATUS read back to back from delay
  // clk_axi cycles after the request until 20 edges past the COMMIT's
  // handshake. Every read returns the word before the load or the whole new
  // word, because every field of STATUS changes at one edge.
  task automatic status_across_load(rdc_swath previous, rdc_swath next, int delay, ref bit offsets [int],
                                    output int first);
    int          done     = next.ordinal - status_base;
    logic [31:0] old_word = {16'(done), 12'b0, !previous.seeded, previous.sos_error, previous.sol_error, 1'b0};
    logic [31:0] new_word = {16'(done), 12'b0, !next.seeded, 3'b001};
    realtime     start    = $realtime;
    realtime     times [$];
    logic [31:0] values [$];
    fork
      write_register(ADDRESS_CONTROL, 1);
      begin
        logic [31:0] value;
        int          response;
        int          wait_cycles = delay;
        do begin
          axi_read(ADDRESS_STATUS, value, response, wait_cycles);
          times.push_back(read_handshake_time);
          values.push_back(value);
          wait_cycles = 0;
        end while (commit_handshake_time < start || read_handshake_time < commit_handshake_time + 19 * period_ns);
      end
    join
    first = int'((times[0] - commit_handshake_time) / period_ns);
    foreach (times[i]) begin
      int offset = int'((times[i] - commit_handshake_time) / period_ns);
      offsets[offset] = 1;
      if (values[i] != old_word && values[i] != new_word)
        fail($sformatf("STATUS 0x%08h read %0d edges after the COMMIT of swath %0d, expected 0x%08h before its load or 0x%08h after it",
                       values[i], offset, next.ordinal, old_word, new_word));
    end
  endtask

  int background_writes = 0;

  task automatic commit_in_background();
    background_writes++;
    fork
      begin
        write_register(ADDRESS_CONTROL, 1);
        background_writes--;
      end
    join_none
  endtask

  task automatic wait_background();
    while (background_writes != 0)
      @(posedge clk_axi);
  endtask

  // Every COMMIT reset trial opens with the same writes, so that the cycles in
  // which the slave takes reads and writes stand the same way at its COMMIT.
  task automatic commit_trial_writes(settings_t s);
    write_register(ADDRESS_CONTROL, 0);
    write_settings(s);
    wait_axi_idle();
    @(posedge clk_axi);
  endtask

  // Edge of the COMMIT handshake after the opening writes of a trial, and the
  // delay that places a CONTROL read at the edge at which the COMMIT takes
  // effect, found with writes of 0, which have no effect. The extra write half
  // way moves the slave's write cycles against its read cycles.
  task automatic measure_commit_timing(settings_t s, output int edges, output int read_delay);
    realtime start;
    read_delay = -1;
    for (int attempt = 0; attempt < 8 && read_delay < 0; attempt++) begin
      if (attempt == 4)
        write_register(ADDRESS_CONTROL, 0);
      commit_trial_writes(s);
      start = $realtime;
      wait_core(COMMIT_REQUEST_EDGE);
      #(period_ns / 4);
      fork
        write_register(ADDRESS_CONTROL, 0);
        begin
          logic [31:0] value;
          int          response;
          axi_read(ADDRESS_CONTROL, value, response, attempt % 4);
        end
      join
      edges = int'((write_handshake_time - start) / period_ns);
      if (int'((read_handshake_time - write_handshake_time) / period_ns) == 2 * WRITE_LATENCY)
        read_delay = attempt % 4;
    end
    if (read_delay < 0) begin
      fail("testbench: no CONTROL read reaches the edge at which a COMMIT takes effect");
      read_delay = 0;
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles)
      @(posedge clk_core);
  endtask

  task automatic wait_beats(rdc_swath sw, int beats);
    while (sw.image_beats < beats)
      @(posedge clk_core);
  endtask

  // both resets start a quarter period after the edge the caller waited for
  task automatic pulse_core_reset(int cycles);
    #(period_ns / 4);
    rst_core_n     = 0;
    last_core_fall = $realtime;
    source_hold    = 1;
    commit_state   = COMMIT_IDLE;
    repeat (cycles)
      @(posedge clk_core);
    #(period_ns / 4);
    rst_core_n     = 1;
    last_core_rise = $realtime;
  endtask

  task automatic pulse_axi_reset(int cycles);
    #(period_ns / 4);
    rst_axi_n     = 0;
    last_axi_fall = $realtime;
    repeat (cycles)
      @(posedge clk_axi);
    #(period_ns / 4);
    rst_axi_n     = 1;
    last_axi_rise = $realtime;
  endtask

  task automatic pulse_both_resets(int core_cycles, int axi_cycles);
    fork
      pulse_core_reset(core_cycles);
      pulse_axi_reset(axi_cycles);
    join
  endtask

  // after a core reset: every unfinished swath is lost and the grid is invalid
  function automatic void abandon_after_core_reset();
    for (int s = status_base; s < feed.size(); s++)
      if (!feed[s].complete) begin
        feed[s].abandoned = 1;
        feed[s].clear_records();
      end
    status_base     = feed.size();
    committed_count = feed.size();
    record_pointer  = feed.size();
    image_index     = feed.size();
    image_beat      = 0;
    reference_index = feed.size();
    reference_beat  = 0;
    cand_waiting    = 0;
    model.invalidate();
  endfunction

  // after a register reset: a COMMIT not yet taken is lost. The swath stays
  // offered, because a source may already hold its first beat, and is
  // committed again later.
  function automatic void cancel_unstarted(rdc_reference saved);
    for (int s = status_base; s < feed.size(); s++)
      if (!feed[s].started && !feed[s].abandoned) begin
        committed_count = s;
        model.restore(saved);
        return;
      end
  endfunction

  function automatic void reevaluate(rdc_swath sw);
    sw.clear_records();
    model.prepare(sw);
    model.evaluate(sw);
  endfunction

  function automatic void report_commit_outcome(string which, int offset, realtime request_time, rdc_swath sw);
    string outcome = "COMMIT not taken";
    if (commit_time >= request_time)
      outcome = sw.started ? "COMMIT taken, swath started" : "COMMIT taken, swath not started";
    $display("%0.1f ns: %s reset %0d clk_core cycles after the COMMIT request: %s", $realtime, which, offset, outcome);
  endfunction

  task automatic power_up();
    rst_core_n  = 0;
    rst_axi_n   = 0;
    scan_en     = 0;
    scan_mode   = 0;
    scan_in     = '0;
    img_valid   = 0;
    img_data    = '0;
    ref_valid   = 0;
    ref_data    = '0;
    ref_clear   = '0;
    ref_class   = '0;
    ref_sol     = 0;
    ref_sos     = 0;
    cand_ready  = 0;
    axi_awvalid = 0;
    axi_awaddr  = '0;
    axi_wvalid  = 0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 0;
    axi_arvalid = 0;
    axi_araddr  = '0;
    axi_rready  = 0;
    last_core_fall = 0;
    last_axi_fall  = 0;
    last_core_rise = -1;
    commit_time    = -1;
    last_axi_rise  = -1;
    reset_registers();

    // both resets at their minimum length from power-up
    #(16 * period_ns);
    rst_core_n     = 1;
    rst_axi_n      = 1;
    last_core_rise = $realtime;
    last_axi_rise  = $realtime;
    wait_core(RESET_GAP);
  endtask

  task automatic finish_checks();
    int polls = 0;
    traffic_on = 0;
    sink_mode  = SINK_ALWAYS;
    wait_axi_idle();
    while (1) begin
      bit open = 0;
      for (int s = status_base; s < feed.size(); s++)
        if (!feed[s].abandoned && !feed[s].complete)
          open = 1;
      if (!open)
        break;
      wait_core(1);
      polls++;
      if (polls > POLL_LIMIT) begin
        for (int s = status_base; s < feed.size(); s++)
          if (!feed[s].abandoned && !feed[s].complete)
            fail($sformatf("swath %0d never finished: beats %0d/%0d of %0d, %0d records missing",
                           s, feed[s].image_beats, feed[s].reference_beats, feed[s].beats(), feed[s].records_left()));
        finish_run();
      end
    end
    wait_done();
    wait_core(8);
    wait_axi_idle();
    if (read_expected.size() != 0 || write_expected.size() != 0)
      fail("AXI responses still outstanding at the end of the run");
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  function automatic settings_t workload_settings(int index);
    settings_t s    = swath_settings(4, 2);
    s.fx            = 6'(13 + 17 * index);
    s.fy            = 6'(29 + 5 * index);
    s.k             = 2;
    s.n_min         = 64;
    s.class_gain    = 32'h483D_4340;
    s.threshold[0]  = 1500;
    s.threshold[1]  = 160;
    s.threshold[2]  = 140;
    s.threshold[3]  = 140;
    return s;
  endfunction

  task automatic test_workload();
    defect_t   none [$];
    stimulus_t st = base_stimulus(REFERENCE_PATTERN, IMAGE_HAZE);
    rdc_swath  sw;
    longint    pixels = 0;
    longint    cycles = 0;
    int        swaths = 3;
    void'($value$plusargs("swaths=%d", swaths));
    st.noise       = 2;
    st.defects     = 2;
    traffic_idle_max = 40;
    traffic_on     = 1;
    for (int i = 0; i < swaths; i++) begin
      st.haze_base   = 16384 - 40 + 40 * i;
      st.haze_column = 100;
      st.haze_line   = -50;
      sw = build_swath($sformatf("workload %0d", i), workload_settings(i), st, none);
      queue_swath(sw);
      wait_loaded();
    end
    wait_done();
    for (int s = 0; s < feed.size(); s++) begin
      pixels += longint'(feed[s].image_beats) * 32;
      cycles += feed[s].last_image_cycle - feed[s].first_image_cycle + 1;
    end
    $display("workload: %0d image pixels in %0d cycles", pixels, cycles);
    $display("FIGURE pixels_per_cycle %0.3f", real'(pixels) / real'(cycles));
  endtask

  task automatic test_backpressure();
    defect_t   none [$];
    stimulus_t st = base_stimulus(REFERENCE_PATTERN, IMAGE_RESIDUAL);
    settings_t s;
    rdc_swath  sw;
    st.noise           = 1;
    st.defects         = 10;
    source_gap_percent = 25;
    sink_mode          = SINK_RANDOM;
    sink_ready_percent = 45;
    axi_backpressure   = 50;
    traffic_idle_max   = 3;
    traffic_on         = 1;
    for (int i = 0; i < 3; i++) begin
      s              = swath_settings(4, 1);
      s.fx           = 6'(9 * i + 3);
      s.fy           = 6'(50 - 7 * i);
      s.k            = 3;
      s.threshold[0] = 200;
      s.threshold[1] = 60;
      s.threshold[2] = 50;
      s.threshold[3] = 50;
      if (i == 2)
        sink_ready_percent = 20;
      sw = build_swath($sformatf("back-pressure %0d", i), s, st, none);
      queue_swath(sw);
      wait_loaded();
    end
    wait_done();
  endtask

  function automatic settings_t reset_test_settings(int index);
    settings_t s   = swath_settings(4, 1);
    s.fx           = 6'(11 + index);
    s.fy           = 6'(40 - index);
    s.grid_restart = 1;
    s.threshold[0] = 300;
    s.threshold[1] = 80;
    s.threshold[2] = 70;
    s.threshold[3] = 70;
    return s;
  endfunction

  task automatic test_reset_core();
    realtime      request_time;
    defect_t      none [$];
    stimulus_t    st = base_stimulus(REFERENCE_PATTERN, IMAGE_RESIDUAL);
    settings_t    s;
    rdc_swath     sw;
    rdc_swath     next;
    rdc_reference after_template;
    logic [31:0]  data;
    int           response;
    int           latency;
    int           read_delay;
    int           handshake;
    bit           commit_edges [int];
    bit           status_edges [int];
    realtime      start;
    st.noise         = 1;
    st.defects       = 6;
    traffic_idle_max = 6;
    traffic_on       = 1;

    // reset at its minimum length in mid-swath, records in flight
    s  = reset_test_settings(0);
    s.block_rows = 2;
    sw = build_swath("interrupted", s, st, none);
    queue_swath(sw);
    wait_loaded();
    wait_beats(sw, 1200);
    traffic_on = 0;
    wait_axi_idle();
    @(posedge clk_core);
    pulse_core_reset(16);
    abandon_after_core_reset();

    // first cycle after the reset: beats offered, a status read and a settings write
    next = rebuild_swath(sw);
    append_swath(next);
    source_hold = 0;
    fork
      axi_read(ADDRESS_STATUS, data, response);
      axi_write(ADDRESS_OFFSET, settings_word(next.settings, ADDRESS_OFFSET), response);
    join
    wait_core(60);
    traffic_on = 1;
    write_register(ADDRESS_CONTROL, 1);
    wait_loaded();
    wait_done();

    // a longer reset with a COMMIT written inside it, and the pending COMMIT lost
    s  = reset_test_settings(1);
    s.block_rows = 2;
    sw = build_swath("second", s, st, none);
    queue_swath(sw);
    wait_loaded();
    s  = reset_test_settings(2);
    next = build_swath("never started", s, st, none);
    queue_swath(next);
    wait_beats(sw, 700);
    traffic_on = 0;
    wait_axi_idle();
    @(posedge clk_core);
    fork
      pulse_core_reset(48);
      begin
        wait_core(20);
        write_register(ADDRESS_CONTROL, 1);
        read_register(ADDRESS_CONTROL, data);
        read_register(ADDRESS_STATUS, data);
      end
    join
    abandon_after_core_reset();
    source_hold = 0;
    wait_core(RESET_GAP + 40);
    read_register(ADDRESS_CONTROL, data);
    read_register(ADDRESS_STATUS, data);

    // reset in each cycle of the COMMIT transfer to the core
    traffic_on = 0;
    wait_axi_idle();
    for (int offset = 0; offset < 24; offset++) begin
      sw = build_swath($sformatf("commit offset %0d", offset), reset_test_settings(3 + offset), st, none);
      write_settings(sw.settings);
      append_swath(sw);
      @(posedge clk_axi);
      request_time = $realtime;
      commit_in_background();
      wait_core(offset);
      pulse_core_reset(16);
      report_commit_outcome("core", offset, request_time, sw);
      abandon_after_core_reset();
      source_hold = 0;
      wait_background();
      wait_core(RESET_GAP);
    end
    traffic_on = 1;

    // COMMIT handshake swept edge by edge across the release of a core reset,
    // with CONTROL read at the edge at which the COMMIT takes effect. The
    // write is requested a fixed time after the fall and the release moves,
    // so the sweep does not depend on the cycles in which the slave takes a
    // write. Every trial offers one seeded swath, built once.
    traffic_on = 0;
    next           = build_swath("commit at release", reset_test_settings(22), st, none);
    after_template = model.copy();
    s              = next.settings;
    measure_commit_timing(s, latency, read_delay);
    if (latency - 6 < 16)
      fail($sformatf("testbench: a COMMIT handshake %0d edges after the fall leaves the reset below its minimum", latency));
    for (int offset = -3; offset <= 6; offset++) begin
      string outcome;
      commit_trial_writes(s);
      fork
        begin
          pulse_core_reset(latency - offset);
          abandon_after_core_reset();
          sw = next.duplicate($sformatf("commit at release %0d", offset));
          sw.take_results(next);
          model.restore(after_template);
          append_swath(sw);
          source_hold = 0;
        end
        begin
          wait_core(COMMIT_REQUEST_EDGE);
          #(period_ns / 4);
          commit_with_read(read_delay);
        end
      join
      handshake = edges_since(commit_handshake_time, last_core_rise);
      commit_edges[handshake] = 1;
      if (int'((read_handshake_time - commit_handshake_time) / period_ns) != 2 * WRITE_LATENCY)
        fail($sformatf("testbench: CONTROL read %0d edges after the COMMIT handshake",
                       int'((read_handshake_time - commit_handshake_time) / period_ns)));
      if (committed_count > sw.ordinal) begin
        wait_loaded();
        for (int i = 0; i < 200 && !sw.started; i++)
          @(posedge clk_core);
        if (sw.started) begin
          outcome = "swath started";
          wait_done();
        end
        else begin
          outcome = "no swath";
          fail($sformatf("COMMIT with its handshake at edge %0d of the rise of rst_core_n was answered OKAY and started no swath",
                         handshake));
        end
      end
      else begin
        outcome = "COMMIT ignored";
        wait_core(2 * WRITE_LATENCY + 8);
        read_register(ADDRESS_CONTROL, data);
        read_register(ADDRESS_STATUS, data);
      end
      $display("%0.1f ns: core reset of %0d cycles, COMMIT handshake at edge %0d of the rise: %s", $realtime,
               latency - offset, handshake, outcome);
    end
    for (int edge_index = -3; edge_index <= 6; edge_index++)
      if (!commit_edges.exists(edge_index))
        fail($sformatf("testbench: no COMMIT handshake at edge %0d of the rise of rst_core_n", edge_index));

    // STATUS read with its address handshake at each edge from 2 to 9 of the
    // rise of rst_core_n, requested a fixed time after the fall while the
    // release moves. Odd edges come with edge 3 on a clk_axi edge and even
    // edges with it between two. No COMMIT follows, so every read returns 0.
    wait_axi_idle();
    @(posedge clk_axi);
    start = $realtime;
    wait_core(STATUS_REQUEST_EDGE);
    #(period_ns / 4);
    read_register(ADDRESS_STATUS, data);
    latency = int'((read_handshake_time - start) / period_ns);
    if (latency - 9 < 16)
      fail($sformatf("testbench: a STATUS handshake %0d edges after the fall leaves the reset below its minimum", latency));
    for (int edge_index = 2; edge_index <= 9; edge_index++) begin
      string phase;
      wait_axi_idle();
      @(posedge clk_axi);
      fork
        begin
          pulse_core_reset(latency - edge_index);
          abandon_after_core_reset();
          source_hold = 0;
        end
        begin
          wait_core(STATUS_REQUEST_EDGE);
          #(period_ns / 4);
          read_register(ADDRESS_STATUS, data);
        end
      join
      handshake = edges_since(read_handshake_time, last_core_rise);
      status_edges[handshake] = 1;
      if (data != 0)
        fail($sformatf("STATUS 0x%08h read at edge %0d of the rise of rst_core_n with no COMMIT since, expected 0",
                       data, handshake));
      phase = (handshake % 2 == 1) ? "on a clk_axi edge" : "between clk_axi edges";
      $display("%0.1f ns: core reset of %0d cycles, STATUS read at edge %0d of the rise, edge 3 %s: 0x%08h",
               $realtime, latency - edge_index, handshake, phase, data);
    end
    for (int edge_index = 2; edge_index <= 9; edge_index++)
      if (!status_edges.exists(edge_index))
        fail($sformatf("testbench: no STATUS read at edge %0d of the rise of rst_core_n", edge_index));
    traffic_on = 1;

    // a full swath after all of it
    sw = build_swath("final", reset_test_settings(21), st, none);
    run_swath(sw);
    if (core_third_edge_transfers == 0)
      fail("testbench: no beat was taken at the third edge of a core reset");
  endtask

  // One swath runs and the next waits with its COMMIT written, and rst_axi_n
  // takes effect at the clk_axi edge offset edges from the edge at which the
  // readies of the waiting swath rise. It must not start, or start with its
  // own settings. The first trial finds that edge with a reset after it. A
  // gap cycle in the running swath's beats moves the edge to the other
  // clk_axi phase where needed. Both swaths seed from G0, so each trial takes
  // the results and the grid left of the two swaths built before it.
  task automatic reset_at_load(rdc_swath running_template, rdc_reference after_running,
                               rdc_swath waiting_template, rdc_reference after_waiting, int offset,
                               ref int load_delay, ref bit offsets [int]);
    rdc_swath     first  = running_template.duplicate(running_template.name);
    rdc_swath     second = waiting_template.duplicate(waiting_template.name);
    longint       last_beat;
    longint       load_edge;
    longint       effect;
    logic [31:0]  data;
    int           idle = 0;
    string        outcome;

    first.take_results(running_template);
    model.restore(after_running);
    queue_swath(first);
    wait_loaded();
    second.take_results(waiting_template);
    model.restore(after_waiting);
    queue_swath(second);
    wait_beats(first, BEATS);
    last_beat = first.first_image_cycle + first.beats() - 1;
    if (load_delay >= 0 && (last_beat + load_delay + offset) % 2 == 0) begin
      #(period_ns / 4);
      source_pause = 1;
    end
    while (first.image_beats < first.beats())
      @(posedge clk_core);
    last_beat = first.last_image_cycle;

    if (load_delay < 0) begin
      for (int i = 0; i < POLL_LIMIT && second.ready_time < 0; i++)
        @(posedge clk_core);
      if (second.ready_time < 0) begin
        fail($sformatf("swath %0d never loaded", second.ordinal));
        finish_run();
      end
      load_delay = int'(edge_cycle(second.ready_time) - last_beat);
      effect     = edge_cycle($realtime) + 2 * RESET_EDGE;
    end
    else
      effect = last_beat + load_delay + offset;
    if (effect % 2 == 0)
      effect++;
    load_edge = last_beat + load_delay;
    offsets[int'(effect - load_edge)] = 1;
    #(cycle_time(effect - 2 * RESET_EDGE) - $realtime);
    pulse_axi_reset(8);
    wait_core(60);

    if (second.started) begin
      outcome = $sformatf("swath %0d started with its readies at edge %0d", second.ordinal,
                          edge_cycle(second.ready_time) - load_edge);
      while (second.image_beats < second.beats() && idle < 200) begin
        int beats = second.image_beats;
        @(posedge clk_core);
        idle = (second.image_beats == beats) ? idle + 1 : 0;
      end
      if (second.image_beats < second.beats()) begin
        fail($sformatf("swath %0d took %0d of its %0d beats and stopped", second.ordinal, second.image_beats,
                       second.beats()));
        finish_run();
      end
      wait_done();
    end
    else begin
      outcome = $sformatf("swath %0d not started", second.ordinal);
      cancel_unstarted(after_running);
      read_register(ADDRESS_CONTROL, data);
      read_register(ADDRESS_STATUS, data);
      second.take_results(waiting_template);
      model.restore(after_waiting);
      write_settings(second.settings);
      write_register(ADDRESS_CONTROL, 1);
      wait_loaded();
      wait_done();
    end
    $display("%0.1f ns: register reset at edge %0d of the load of a waiting swath: %s", $realtime,
             effect - load_edge, outcome);
  endtask

  task automatic test_reset_axi();
    realtime      request_time;
    defect_t      none [$];
    stimulus_t    st = base_stimulus(REFERENCE_PATTERN, IMAGE_RESIDUAL);
    settings_t    s;
    rdc_swath     sw;
    rdc_swath     next;
    rdc_reference saved;
    logic [31:0]  data;
    int           response;
    rdc_reference after_running;
    rdc_reference after_waiting;
    int           load_delay = -1;
    bit           load_offsets [int];
    st.noise         = 1;
    st.defects       = 6;
    axi_backpressure = 50;
    traffic_idle_max = 2;
    traffic_on       = 1;

    // register reset in mid-swath with responses held back and a COMMIT pending
    s  = reset_test_settings(0);
    s.block_rows = 2;
    sw = build_swath("running", s, st, none);
    queue_swath(sw);
    wait_loaded();
    saved = model.copy();
    next  = build_swath("lost commit", reset_test_settings(1), st, none);
    queue_swath(next);
    wait_beats(sw, 900);
    traffic_on = 0;
    @(posedge clk_axi);
    pulse_axi_reset(8);
    fork
      axi_read(ADDRESS_GEOMETRY, data, response);
      axi_write(ADDRESS_OFFSET, 32'h0000_1234, response);
    join
    cancel_unstarted(saved);
    axi_backpressure = 0;
    wait_axi_idle();
    for (int i = 0; i < settings_count(); i++)
      read_register(settings_address(i), data);
    read_register(ADDRESS_CONTROL, data);
    wait_done();
    wait_core(40);
    read_register(ADDRESS_STATUS, data);

    // the lost swath committed again
    reevaluate(next);
    write_settings(next.settings);
    write_register(ADDRESS_CONTROL, 1);
    wait_loaded();
    wait_done();

    // register reset in each cycle of the COMMIT transfer
    next = null;
    for (int offset = 0; offset < 24; offset++) begin
      saved = model.copy();
      if (next == null) begin
        sw = build_swath($sformatf("commit offset %0d", offset), reset_test_settings(2 + offset), st, none);
        append_swath(sw);
      end
      else begin
        sw = next;
        reevaluate(sw);
      end
      write_settings(sw.settings);
      @(posedge clk_axi);
      request_time = $realtime;
      commit_in_background();
      wait_core(offset);
      pulse_axi_reset(8);
      wait_background();
      wait_core(RESET_GAP + 16);
      report_commit_outcome("register", offset, request_time, sw);
      next = null;
      if (sw.started)
        wait_done();
      else begin
        cancel_unstarted(saved);
        next = sw;
        read_register(ADDRESS_CONTROL, data);
        read_register(ADDRESS_STATUS, data);
        if (data[0])
          fail($sformatf("a swath is running %0d clk_core cycles after a register reset cleared its COMMIT",
                         RESET_GAP + 16));
      end
      wait_core(RESET_GAP);
    end

    // a write and a read first offered at the first, second and third edge of the reset
    for (int lead = 2; lead >= 0; lead--)
      for (int round = 0; round < 2; round++) begin
        wait_axi_idle();
        @(posedge clk_axi);
        #(period_ns / 4);
        fork
          begin
            @(posedge clk_axi);
            pulse_axi_reset(8);
          end
          begin
            repeat (2 - lead)
              @(posedge clk_axi);
            #(period_ns / 4);
            fork
              axi_write(ADDRESS_OFFSET, 32'h0000_2A15, response);
              begin
                logic [31:0] value;
                int          result;
                axi_read(ADDRESS_INIT_GAIN, value, result);
              end
            join
          end
        join
        wait_core(8);
        read_register(ADDRESS_OFFSET, data);
        read_register(ADDRESS_INIT_GAIN, data);
      end
    if (axi_third_edge_handshakes == 0)
      fail("testbench: no AXI handshake was taken at the third edge of a register reset");

    // the swath whose COMMIT a reset cleared, committed again
    axi_backpressure = 0;
    if (next != null) begin
      reevaluate(next);
      write_settings(next.settings);
      write_register(ADDRESS_CONTROL, 1);
      wait_loaded();
      wait_done();
    end

    // register reset from 10 to 6 edges before the readies of a waiting
    // swath rise, in both clk_axi phases, after a trial that finds that edge
    s             = reset_test_settings(30);
    sw            = build_swath("running", s, st, none);
    after_running = model.copy();
    s             = reset_test_settings(31);
    s.block_rows  = 2;
    next          = build_swath("waiting", s, st, none);
    after_waiting = model.copy();
    reset_at_load(sw, after_running, next, after_waiting, 0, load_delay, load_offsets);
    for (int offset = -10; offset <= -6; offset++)
      reset_at_load(sw, after_running, next, after_waiting, offset, load_delay, load_offsets);
    for (int offset = -10; offset <= -6; offset++)
      if (!load_offsets.exists(offset))
        fail($sformatf("testbench: no register reset at edge %0d of the load of a waiting swath", offset));

    // normal operation afterwards
    traffic_on = 1;
    axi_backpressure = 30;
    sw = build_swath("final", reset_test_settings(20), st, none);
    run_swath(sw);
  endtask

  task automatic test_reset_both();
    realtime      request_time;
    defect_t     none [$];
    stimulus_t   st = base_stimulus(REFERENCE_PATTERN, IMAGE_RESIDUAL);
    settings_t   s;
    rdc_swath    sw;
    logic [31:0] data;
    int          response;
    st.noise         = 1;
    st.defects       = 5;
    traffic_idle_max = 4;
    traffic_on       = 1;

    // both resets together at their minimum length, from states picked at random
    for (int round = 0; round < 3; round++) begin
      s  = reset_test_settings(round);
      s.grid_restart = 0;
      sw = build_swath($sformatf("interrupted %0d", round), s, st, none);
      queue_swath(sw);
      wait_loaded();
      wait_beats(sw, stimulus_random.range(1, sw.beats() - 1));
      wait_core(stimulus_random.range(0, 3));
      pulse_both_resets(16, 8);
      abandon_after_core_reset();
      source_hold = 0;
      wait_core(RESET_GAP);
      traffic_on = 0;
      wait_axi_idle();
      for (int i = 0; i < settings_count(); i++)
        read_register(settings_address(i), data);
      read_register(ADDRESS_CONTROL, data);
      read_register(ADDRESS_STATUS, data);
      traffic_on = 1;
    end

    // both resets in each cycle of the COMMIT transfer
    traffic_on = 0;
    wait_axi_idle();
    for (int offset = 0; offset < 24; offset++) begin
      sw = build_swath($sformatf("commit offset %0d", offset), reset_test_settings(4 + offset), st, none);
      write_settings(sw.settings);
      append_swath(sw);
      @(posedge clk_axi);
      request_time = $realtime;
      commit_in_background();
      wait_core(offset);
      pulse_both_resets(16, 8);
      report_commit_outcome("both", offset, request_time, sw);
      abandon_after_core_reset();
      source_hold = 0;
      wait_background();
      wait_core(RESET_GAP);
    end
    traffic_on = 1;

    // the first access after the resets end, then a full swath
    @(posedge clk_core);
    traffic_on = 0;
    wait_axi_idle();
    pulse_both_resets(16, 8);
    abandon_after_core_reset();
    source_hold = 0;
    fork
      axi_read(ADDRESS_ID, data, response);
      axi_read(ADDRESS_GEOMETRY, data, response);
    join
    traffic_on = 1;
    sw = build_swath("final", reset_test_settings(20), st, none);
    run_swath(sw);
  endtask

  task automatic test_config();
    defect_t   last_lines [$];
    stimulus_t haze = base_stimulus(REFERENCE_PLAIN, IMAGE_HAZE);
    stimulus_t flat = base_stimulus(REFERENCE_PATTERN, IMAGE_RESIDUAL);
    settings_t s;
    rdc_swath  sw;
    rdc_swath  final_swath;
    logic [31:0] data;
    traffic_idle_max = 10;
    traffic_on       = 1;
    haze.noise       = 1;

    // windows on the last lines and columns are drained with their own settings
    for (int lane = 0; lane < LANES; lane++) begin
      last_lines.push_back(defect(29, lane * LANE_COLUMNS + 250, 700));
      last_lines.push_back(defect(30, lane * LANE_COLUMNS + 17, -650));
    end
    last_lines.push_back(defect(30, 2046, 800));
    last_lines.push_back(defect(31, 2047, -800));
    last_lines.push_back(defect(31, 1000, 900));

    for (int i = 0; i < 4; i++) begin
      s = swath_settings(4, 2);
      case (i)
        0: begin
          s.fx = 5;  s.fy = 60; s.k = 1; s.n_min = 100;
          s.class_gain = 32'h5038_4840;
          s.threshold = {20'd500, 20'd400, 20'd350, 20'd9000};
          haze.haze_base = 14000; haze.haze_column = 5000; haze.haze_line = 1500;
          sw = build_swath("haze k1", s, haze, last_lines);
        end
        1: begin
          s.fx = 40; s.fy = 7; s.k = 3; s.n_min = 250;
          s.class_gain = 32'h4044_3C40;
          s.threshold = {20'd0, 20'd0, 20'd0, 20'd0};
          sw = build_swath("residual k3", s, flat, last_lines);
        end
        2: begin
          s.fx = 0;  s.fy = 0; s.k = 0; s.n_min = 300;
          s.class_gain = 32'h4040_4050;
          s.threshold = {20'd450, 20'd420, 20'd380, 20'd9000};
          haze.haze_base = 18500; haze.haze_column = -4000; haze.haze_line = -900;
          sw = build_swath("haze no update", s, haze, last_lines);
        end
        default: begin
          s.fx = 63; s.fy = 33; s.k = 4; s.n_min = 0;
          s.class_gain = 32'h4040_4040;
          s.threshold = {20'd1, 20'd0, 20'd2, 20'd0};
          sw = build_swath("residual k4", s, flat, last_lines);
        end
      endcase
      queue_swath(sw);
      wait_loaded();
    end
    final_swath = sw;

    // hold the candidate port at the end of the last swath
    while (final_swath.image_beats < final_swath.beats())
      @(posedge clk_core);
    sink_mode = SINK_HOLD;
    for (int i = 0; i < 20; i++)
      read_register(ADDRESS_STATUS, data);
    sink_mode = SINK_ALWAYS;
    wait_done();
  endtask

  task automatic test_edges();
    defect_t   edge_defects [$];
    stimulus_t st = base_stimulus(REFERENCE_PATTERN, IMAGE_RESIDUAL);
    settings_t s;
    rdc_swath  sw;
    traffic_idle_max = 12;
    traffic_on       = 1;
    edge_defects.push_back(defect(1, 700, 500));
    edge_defects.push_back(defect(2, 1, -400));
    edge_defects.push_back(defect(1, 2046, 600));
    edge_defects.push_back(defect(5, 2046, -500));
    edge_defects.push_back(defect(8, 2047, 700));
    edge_defects.push_back(defect(14, 2046, 450));
    edge_defects.push_back(defect(14, 1, 450));
    edge_defects.push_back(defect(0, 300, 800));
    edge_defects.push_back(defect(15, 1500, -800));
    edge_defects.push_back(defect(3, 255, 300));
    edge_defects.push_back(defect(3, 256, -300));
    edge_defects.push_back(defect(4, 257, 350));
    edge_defects.push_back(defect(6, 1791, 300));
    edge_defects.push_back(defect(7, 1792, 300));

    // chrome line at the end of each swath, clear line at the start of the next
    st.dark_last_line    = 1;
    st.bright_first_line = 1;
    for (int i = 0; i < 5; i++) begin
      s = swath_settings(4, (i >= 3) ? 2 : 1);
      case (i)
        0: begin s.fx = 21; s.fy = 48; end
        1: begin s.fx = 48; s.fy = 32; end
        2: begin s.fx = 63; s.fy = 63; s.reverse_rows = 1; end
        3: begin s.fx = 0;  s.fy = 63; s.reverse_rows = 1; end
        default: begin s.fx = 63; s.fy = 0; end
      endcase
      s.k         = 2;
      s.threshold = {20'd0, 20'd0, 20'd0, 20'd0};
      sw = build_swath($sformatf("edges %0d", i), s, st, edge_defects);
      queue_swath(sw);
      wait_loaded();
    end
    wait_done();
  endtask

  task automatic test_geometry();
    defect_t     none [$];
    defect_t     few [$];
    defect_t     tall_block [$];
    stimulus_t   haze = base_stimulus(REFERENCE_PLAIN, IMAGE_HAZE);
    stimulus_t   flat = base_stimulus(REFERENCE_PATTERN, IMAGE_RESIDUAL);
    stimulus_t   saturate = base_stimulus(REFERENCE_SATURATION, IMAGE_SATURATION);
    stimulus_t   saturated_flat = base_stimulus(REFERENCE_SATURATION, IMAGE_RESIDUAL);
    stimulus_t   particles = base_stimulus(REFERENCE_SATURATION, IMAGE_RESIDUAL);
    settings_t   s;
    rdc_swath    sw;
    traffic_idle_max = 12;
    traffic_on       = 1;
    few.push_back(defect(9, 600, 700));
    few.push_back(defect(12, 1400, -700));
    haze.haze_base   = 13000;
    haze.haze_column = 3000;
    haze.haze_line   = 4000;
    particles.particles = 1;

    for (int i = 0; i < 11; i++) begin
      case (i)
        0: begin
          s = swath_settings(4, 2); s.k = 0; s.init_gain = 16'h4000;
          sw = build_swath("b4 r2 haze", s, haze, none);
        end
        1: begin
          s = swath_settings(4, 2); s.k = 1; s.reverse_rows = 1;
          s.threshold = {20'd0, 20'd0, 20'd0, 20'd0};
          sw = build_swath("b4 r2 serpentine", s, flat, few);
        end
        2: begin
          s = swath_settings(5, 1); s.init_gain = 16'h3C00; s.k = 0;
          s.threshold = {20'd0, 20'd0, 20'd0, 20'd0};
          sw = build_swath("b5 r1 reseeded", s, flat, few);
        end
        3: begin
          s = swath_settings(5, 1); s.init_gain = 16'h3C00; s.k = 0;
          haze.haze_base = 15000; haze.haze_line = -3000;
          sw = build_swath("b5 r1 haze", s, haze, none);
        end
        4: begin
          s = swath_settings(5, 1); s.init_gain = 16'h4400; s.grid_restart = 1;
          s.threshold = {20'd0, 20'd0, 20'd0, 20'd0};
          sw = build_swath("b5 r1 restart", s, flat, few);
        end
        5: begin
          s = swath_settings(4, 1); s.k = 0; s.init_gain = 16'h4000; s.n_min = 1;
          sw = build_swath("b4 r1 saturation", s, saturate, none);
        end
        6: begin
          s = swath_settings(4, 1); s.k = 2;
          s.threshold = {20'd0, 20'd0, 20'd0, 20'd0};
          sw = build_swath("b4 r1 saturated gain", s, saturated_flat, few);
        end
        7: begin
          s = swath_settings(4, 2); s.k = 2; s.init_gain = 16'h4200;
          s.threshold = {20'd0, 20'd0, 20'd0, 20'd0};
          sw = build_swath("b4 r2 rows changed", s, flat, few);
        end
        8: begin
          s = swath_settings(4, 2); s.k = 2;
          s.threshold = {20'd0, 20'd0, 20'd0, 20'd0};
          sw = build_swath("b4 r2 grid kept", s, flat, few);
        end
        9: begin
          // A 512-line block row, so the row weight 2 wy + 1 reaches 1,023
          s = swath_settings(9, 1); s.init_gain = 16'h4100; s.k = 1;
          s.threshold = {20'd0, 20'd0, 20'd0, 20'd0};
          tall_block.push_back(defect(300, 100, 600));
          tall_block.push_back(defect(510, 1900, -600));
          sw = build_swath("b9 r1", s, flat, tall_block);
        end
        default: begin
          // An opaque particle on full-scale reference at gain 2.5 and class
          // gain 3.98 gives E below -32,768, which must saturate.
          s = swath_settings(4, 1); s.init_gain = 16'hA000; s.class_gain = 32'hFFFF_FFFF;
          s.threshold = {20'd0, 20'd0, 20'd120000, 20'd150000};
          sw = build_swath("b4 r1 E saturated", s, particles, none);
        end
      endcase
      queue_swath(sw);
      wait_loaded();
    end
    wait_done();
  endtask

  task automatic test_seams();
    defect_t   seam_defects [$];
    stimulus_t ramp = base_stimulus(REFERENCE_PLAIN, IMAGE_HAZE);
    stimulus_t tooth = base_stimulus(REFERENCE_PLAIN, IMAGE_HAZE);
    stimulus_t flat = base_stimulus(REFERENCE_PATTERN, IMAGE_RESIDUAL);
    settings_t s;
    rdc_swath  sw;
    traffic_idle_max = 12;
    traffic_on       = 1;
    for (int lane = 1; lane < LANES; lane++) begin
      seam_defects.push_back(defect(4 + lane, lane * LANE_COLUMNS - 1, 400));
      seam_defects.push_back(defect(12 + lane, lane * LANE_COLUMNS, -400));
      seam_defects.push_back(defect(20 + lane, lane * LANE_COLUMNS + 1, 400));
    end
    ramp.haze_base    = 13100;
    ramp.haze_column  = 6500;
    ramp.haze_line    = 1600;
    tooth.haze_shape  = HAZE_SAWTOOTH;
    tooth.haze_base   = 13500;
    tooth.haze_column = 5000;
    tooth.haze_line   = -1200;

    for (int i = 0; i < 4; i++) begin
      s = swath_settings(4, 2);
      s.fx = 6'(7 + 20 * i);
      s.fy = 6'(3 + 15 * i);
      case (i)
        0: begin s.k = 0; sw = build_swath("ramp", s, ramp, seam_defects); end
        1: begin
          s.k = 1; s.threshold = {20'd0, 20'd0, 20'd0, 20'd0};
          sw = build_swath("ramp residual", s, flat, seam_defects);
        end
        2: begin s.k = 0; sw = build_swath("sawtooth", s, tooth, seam_defects); end
        default: begin
          s.k = 1; s.reverse_rows = 1; s.threshold = {20'd0, 20'd0, 20'd0, 20'd0};
          sw = build_swath("sawtooth residual", s, flat, seam_defects);
        end
      endcase
      queue_swath(sw);
      wait_loaded();
    end
    wait_done();
  endtask

  task automatic test_tall();
    defect_t   few [$];
    stimulus_t haze = base_stimulus(REFERENCE_PLAIN, IMAGE_HAZE);
    stimulus_t flat = base_stimulus(REFERENCE_PATTERN, IMAGE_RESIDUAL);
    settings_t s;
    rdc_swath  sw;
    int        rows = 33;
    void'($value$plusargs("rows=%d", rows));
    traffic_idle_max = 12;
    traffic_on       = 1;
    few.push_back(defect(20, 900, 600));
    few.push_back(defect(150, 1300, -600));
    few.push_back(defect(520, 1700, 600));

    // Grid rows 0 to 32 set every bit of the row address both ways. A steep
    // line ramp gives each row its own gain.
    haze.haze_base   = 12000;
    haze.haze_column = 1500;
    haze.haze_line   = 8000;
    for (int i = 0; i < 3; i++) begin
      s   = swath_settings(4, rows);
      s.k = 0;
      case (i)
        0: sw = build_swath("tall ramp", s, haze, few);
        1: begin
          s.reverse_rows = 1;
          s.threshold    = {20'd0, 20'd0, 20'd0, 20'd0};
          sw = build_swath("tall serpentine", s, flat, few);
        end
        default: begin
          s.threshold = {20'd0, 20'd0, 20'd0, 20'd0};
          sw = build_swath("tall grid kept", s, flat, few);
        end
      endcase
      queue_swath(sw);
      wait_loaded();
    end
    wait_done();
  endtask

  task automatic test_storm();
    defect_t     none [$];
    stimulus_t   st = base_stimulus(REFERENCE_PATTERN, IMAGE_RESIDUAL);
    settings_t   s;
    rdc_swath    sw;
    logic [31:0] data;
    traffic_idle_max = 16;
    traffic_on       = 1;

    // every window of a band fires while the candidate port is held
    s = swath_settings(4, 1);
    s.fx = 30;
    s.fy = 30;
    s.threshold = {20'd0, 20'd0, 20'd0, 20'd0};
    st.band_first     = 3;
    st.band_last      = 6;
    st.band_width     = 20;
    st.band_amplitude = 6;
    sw = build_swath("storm held", s, st, none);
    sink_mode = SINK_HOLD;
    queue_swath(sw);
    wait_loaded();
    wait_core(3000);
    read_register(ADDRESS_STATUS, data);
    sink_mode          = SINK_RANDOM;
    sink_ready_percent = 70;
    wait_done();

    // a storm in two lanes only, the port held once the beats are in
    sink_mode = SINK_ALWAYS;
    st.band_first = 8;
    st.band_last  = 12;
    st.band_width = 64;
    st.band_lane  = 2;
    sw = build_swath("storm lane 2", s, st, none);
    queue_swath(sw);
    wait_loaded();
    st.band_lane = 5;
    st.band_first = 1;
    st.band_last  = 14;
    st.band_width = 30;
    sw = build_swath("storm lane 5", s, st, none);
    queue_swath(sw);
    wait_loaded();
    while (sw.image_beats < sw.beats())
      @(posedge clk_core);
    sink_mode = SINK_HOLD;
    wait_core(600);
    read_register(ADDRESS_STATUS, data);
    sink_mode = SINK_ALWAYS;
    wait_done();

    // The last records of a swath in one lane only, with STATUS read back to
    // back, so a swath reported done before that lane's records left is seen.
    traffic_on = 0;
    wait_axi_idle();
    st = base_stimulus(REFERENCE_PATTERN, IMAGE_RESIDUAL);
    for (int lane = 0; lane < LANES; lane++) begin
      defect_t last [$];
      last.push_back(defect(14, lane * LANE_COLUMNS + 254, 500));
      sw = build_swath($sformatf("last records in lane %0d", lane), s, st, last);
      queue_swath(sw);
      wait_loaded();
      while (sw.image_beats < sw.beats())
        @(posedge clk_core);
      do
        read_register(ADDRESS_STATUS, data);
      while (!sw.complete);
      wait_done();
    end
    traffic_on = 1;
  endtask

  task automatic test_axi();
    defect_t     none [$];
    stimulus_t   st = base_stimulus(REFERENCE_PATTERN, IMAGE_RESIDUAL);
    settings_t   s;
    rdc_swath    sw;
    rdc_swath    next;
    logic [31:0] data;
    logic [11:0] address;
    int          response;
    logic [11:0] odd_addresses [$] = '{12'h001, 12'h006, 12'h013, 12'h03E, 12'h7FF};
    logic [11:0] unmapped [$] = '{12'h00C, 12'h028, 12'h02C, 12'h040, 12'h100, 12'hFFC};
    logic [31:0] bad_geometry [$] = '{32'h0000_0103, 32'h0000_010B, 32'h0000_010F, 32'h0000_0004,
                                      32'h0000_4104, 32'h0000_7F06};
    int          lead;
    axi_backpressure = 30;

    // reset values, then every settings register written and read back
    read_register(ADDRESS_ID, data);
    for (int i = 0; i < settings_count(); i++)
      read_register(settings_address(i), data);
    for (int i = 0; i < settings_count(); i++) begin
      address = settings_address(i);
      data    = axi_random.next();
      if (address == ADDRESS_GEOMETRY)
        data = {17'(axi_random.range(1, 64)), 4'(axi_random.range(0, 15)), 4'(axi_random.range(4, 10))};
      write_register(address, data);
      read_register(address, data);
      data = axi_random.next();
      if (address == ADDRESS_GEOMETRY)
        data = {17'(axi_random.range(1, 64)), 4'(axi_random.range(0, 15)), 4'(axi_random.range(4, 10))};
      write_register(address, data, 4'(axi_random.range(1, 14)));
      read_register(address, data);
    end

    // thresholds of absent filters read 0 and ignore writes
    for (int f = FILTERS; f < 4; f++) begin
      address = ADDRESS_THRESHOLD + 12'(4 * f);
      read_register(address, data);
      axi_write(address, 32'hFFFF_FFFF, response);
      read_register(address, data);
      axi_write(address, 32'h000A_5A5A, response, 4'b0101);
      read_register(address, data);
    end
    for (int i = 0; i < settings_count(); i++)
      read_register(settings_address(i), data);

    // error responses
    foreach (odd_addresses[i]) begin
      axi_write(odd_addresses[i], 32'hFFFF_FFFF, response);
      axi_read(odd_addresses[i], data, response);
    end
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hA5A5_A5A5, response);
      axi_read(unmapped[i], data, response);
    end
    write_register(ADDRESS_ID, 32'h0);
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
    read_register(ADDRESS_ID, data);
    read_register(ADDRESS_STATUS, data);
    write_register(ADDRESS_GEOMETRY, 32'h0000_0104);
    foreach (bad_geometry[i])
      write_register(ADDRESS_GEOMETRY, bad_geometry[i]);
    write_register(ADDRESS_GEOMETRY, 32'h0000_030A, 4'b0001);
    write_register(ADDRESS_GEOMETRY, 32'h0000_2009, 4'b0010);
    read_register(ADDRESS_GEOMETRY, data);

    // COMMIT under strobes and writing 0: no swath may start
    write_register(ADDRESS_CONTROL, 32'h1, 4'b1110);
    write_register(ADDRESS_CONTROL, 32'h0);
    read_register(ADDRESS_CONTROL, data);
    wait_core(40);
    read_register(ADDRESS_STATUS, data);

    // one register written and read in one cycle, and address and data apart
    for (int i = 0; i < 48; i++) begin
      address = settings_address(axi_random.range(1, settings_count() - 1));
      fork
        begin
          int r;
          axi_write(address, axi_random.next(), r, 4'hF, (i % 3 == 1) ? axi_random.range(1, 5) : 0,
                    (i % 3 == 2) ? axi_random.range(1, 5) : 0);
        end
        begin
          logic [31:0] value;
          int r;
          axi_read(address, value, r, (i < 16) ? 0 : (i < 40) ? (i - 16) % 6 : axi_random.range(0, 6));
        end
      join
    end

    // settings refused while COMMIT reads 1, and the swath runs with the staged copy
    axi_backpressure = 0;
    st.defects = 4;
    s = swath_settings(4, 2);
    s.threshold = {20'd70, 20'd60, 20'd80, 20'd300};
    sw = build_swath("long", s, st, none);
    queue_swath(sw);
    wait_loaded();
    s = swath_settings(4, 1);
    s.fx = 17;
    s.threshold = {20'd70, 20'd60, 20'd80, 20'd300};
    next = build_swath("staged", s, st, none);
    write_settings(next.settings);
    append_swath(next);
    commit_with_read(1);
    read_register(ADDRESS_CONTROL, data);

    // a second COMMIT while COMMIT reads 1 starts no second swath
    write_register(ADDRESS_CONTROL, 1);
    read_register(ADDRESS_CONTROL, data);
    write_register(ADDRESS_THRESHOLD, 20'd5);
    write_register(ADDRESS_OFFSET, 32'h0000_0303);
    write_register(ADDRESS_GEOMETRY, 32'h0000_0205);
    read_register(ADDRESS_THRESHOLD, data);
    read_register(ADDRESS_CONTROL, data);
    if (sw.image_beats >= sw.beats())
      fail("testbench: the long swath ended before the refused writes");
    wait_loaded();
    wait_done();

    // marker errors: ref_sol alone, ref_sos alone, then a clean swath
    s = swath_settings(4, 1);
    s.threshold = {20'd70, 20'd60, 20'd80, 20'd300};
    for (int i = 0; i < 3; i++) begin
      sw = build_swath($sformatf("markers %0d", i), s, st, none);
      if (i == 0) begin
        sw.sol_wrong[5 * BEATS]      = 1;
        sw.sol_wrong[7 * BEATS + 13] = 1;
      end
      if (i == 1) begin
        sw.sos_wrong[0]         = 1;
        sw.sos_wrong[9 * BEATS] = 1;
      end
      write_settings(sw.settings);
      append_swath(sw);
      commit_with_read(i);
      wait_loaded();
      wait_done();
      wait_core(40);
      read_register(ADDRESS_STATUS, data);
    end

    // STATUS read at each edge of a swath's load, with the last core reset
    // released between two clk_axi edges (power-up), then on one. Reads back
    // to back are 8 edges apart, so each load starts them at the first edge
    // not yet read, from the lead that the last load showed.
    lead = 2;
    for (int phase = 0; phase < 2; phase++) begin
      bit offsets [int];
      if (phase == 1) begin
        wait_axi_idle();
        @(posedge clk_axi);
        pulse_core_reset(16);
        abandon_after_core_reset();
        source_hold = 0;
        s.grid_restart = 1;
        sw = build_swath("markers before a load", s, st, none);
        plant_markers(sw, 3);
        run_swath(sw);
      end
      for (int load = 0; load < 6 && missing_offset(offsets) >= 0; load++) begin
        int delay = ((missing_offset(offsets) - lead + 64) % 8) / 2;
        int first;
        s.grid_restart = !sw.seeded;
        next = build_swath($sformatf("load %0d in phase %0d", load, phase), s, st, none);
        plant_markers(next, load % 4);
        write_settings(next.settings);
        append_swath(next);
        status_across_load(sw, next, delay, offsets, first);
        lead = (first - 2 * delay + 64) % 8;
        wait_loaded();
        wait_done();
        sw = next;
      end
      if (missing_offset(offsets) >= 0)
        fail($sformatf("testbench: STATUS never read %0d edges after a COMMIT handshake in phase %0d",
                       missing_offset(offsets), phase));
    end

    // the read-after-write cases must all have been reached
    for (int age = 0; age <= WRITE_LATENCY; age++)
      if (register_read_ages[age] == 0)
        fail($sformatf("testbench: no settings register read %0d clk_axi cycles after a write that changed it", age));
    for (int age = 1; age <= WRITE_LATENCY; age++)
      if (control_read_ages[age] == 0)
        fail($sformatf("testbench: no CONTROL read %0d clk_axi cycles after a COMMIT that took effect", age));
    $display("reads after a write, at 0 1 2 clk_axi cycles: settings %0d %0d %0d, CONTROL %0d %0d %0d",
             register_read_ages[0], register_read_ages[1], register_read_ages[2],
             control_read_ages[0], control_read_ages[1], control_read_ages[2]);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    fork
      axi_traffic();
    join_none
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace_axi       = $test$plusargs("trace_axi");
    void'($value$plusargs("error_limit=%d", error_limit));
    model           = new();
    stimulus_random = new(seed);
    source_random   = new(seed + 101);
    sink_random     = new(seed + 202);
    axi_random      = new(seed + 303);
    traffic_random  = new(seed + 404);
    sink_mode       = SINK_ALWAYS;
    $display("rdc_top_tb: test %s, seed %0d, clk_core %0.3f ns, FILTERS %0d", test_name, seed, period_ns, FILTERS);
    power_up();
    case (test_name)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "reset_core":   test_reset_core();
      "reset_axi":    test_reset_axi();
      "reset_both":   test_reset_both();
      "config":       test_config();
      "edges":        test_edges();
      "geometry":     test_geometry();
      "seams":        test_seams();
      "storm":        test_storm();
      "tall":         test_tall();
      "axi":          test_axi();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_checks();
    finish_run();
  end

endmodule
