// ============================================================================
// rdc_model.sv : bit-exact reference model of the comparator
// ============================================================================

package rdc_model;

  import rdc_pkg::FILTERS;

  localparam int COLUMNS      = 2048;
  localparam int BEATS        = 64;
  localparam int LANES        = 8;
  localparam int LANE_COLUMNS = 256;
  localparam int GROUPS       = COLUMNS / 4;
  localparam int GRID_ROWS    = 64;
  localparam int CELLS        = 16;
  localparam int GRID_COLUMNS = LANES * CELLS;

  // ==========================================================================
  // Swath settings, one field per register field
  // ==========================================================================

  typedef struct packed {
    logic [3:0]       block_shift;
    logic [6:0]       block_rows;
    logic [5:0]       fx;
    logic [5:0]       fy;
    logic [3:0]       k;
    logic [15:0]      n_min;
    logic [15:0]      init_gain;
    logic [3:0][7:0]  class_gain;
    logic             grid_restart;
    logic             reverse_rows;
    logic [3:0][19:0] threshold;
  } settings_t;

  function automatic settings_t reset_settings();
    settings_t s;
    s              = '0;
    s.block_shift  = 4;
    s.block_rows   = 1;
    s.init_gain    = 16'h4000;
    s.class_gain   = 32'h4040_4040;
    for (int f = 0; f < FILTERS; f++)
      s.threshold[f] = 20'hF_FFFF;
    return s;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // Lane k evaluates the windows of strip columns 1 to 256, so a window on
  // column 256k belongs to lane k - 1.
  function automatic int record_lane(logic [63:0] record);
    return (int'(record[10:0]) - 1) >> 8;
  endfunction

  function automatic string record_text(logic [63:0] record);
    return $sformatf("line %0d column %0d mask %b magnitude %0d E %0d",
                     record[26:11], record[10:0], record[30:27], record[47:31],
                     $signed(record[63:48]));
  endfunction

  // ==========================================================================
  // Pseudo-random source, the same on every simulator
  // ==========================================================================

  class rdc_random;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    // uniform in low to high, both included
    function int range(int low, int high);
      logic [31:0] span;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // ==========================================================================
  // One swath: inputs, intermediate planes and expected records
  // ==========================================================================

  class rdc_swath;
    settings_t   settings;
    int          lines;
    int          height;
    bit          seeded;
    string       name;

    int          image      [];
    int          reference  [];
    bit          clear      [];
    int          class_index[];
    bit          sol_wrong  [int];
    bit          sos_wrong  [int];

    int          seed_gain  [];
    int          registered [];
    int          gain       [];
    int          corrected  [];
    int          residual   [];
    logic [63:0] records    [LANES][$];
    int          record_count = 0;

    // bench bookkeeping
    int          ordinal           = 0;
    bit          abandoned         = 0;
    bit          started           = 0;
    realtime     start_time        = -1;
    realtime     ready_time        = -1;
    longint      first_image_cycle = 0;
    longint      last_image_cycle  = 0;
    int          image_beats       = 0;
    int          reference_beats   = 0;
    int          records_seen      = 0;
    bit          complete          = 0;
    realtime     complete_time     = -1;
    bit          sol_error         = 0;
    bit          sos_error         = 0;
    realtime     sol_time          = -1;
    realtime     sos_time          = -1;

    function new(settings_t s, string label);
      settings  = s;
      name      = label;
      height    = 1 << s.block_shift;
      lines     = int'(s.block_rows) << s.block_shift;
      image     = new[lines * COLUMNS];
      reference = new[lines * COLUMNS];
      clear     = new[lines * COLUMNS];
      class_index = new[lines * GROUPS];
      registered  = new[lines * COLUMNS];
      gain        = new[lines * COLUMNS];
      corrected   = new[lines * COLUMNS];
      residual    = new[lines * COLUMNS];
    endfunction

    // same inputs, expectations to be recomputed
    function rdc_swath duplicate(string label);
      rdc_swath other = new(settings, label);
      other.image       = image;
      other.reference   = reference;
      other.clear       = clear;
      other.class_index = class_index;
      other.sol_wrong   = sol_wrong;
      other.sos_wrong   = sos_wrong;
      return other;
    endfunction

    // expected results of another swath with the same inputs, valid where
    // both seed from G0 and so do not depend on the grid before them
    function void take_results(rdc_swath other);
      seeded       = other.seeded;
      records      = other.records;
      record_count = other.record_count;
    endfunction

    function int at(int line, int column);
      return line * COLUMNS + column;
    endfunction

    function int class_gain_of(int line, int column);
      return int'(settings.class_gain[class_index[line * GROUPS + column / 4]]);
    endfunction

    function int beats();
      return lines * BEATS;
    endfunction

    function void clear_records();
      for (int lane = 0; lane < LANES; lane++)
        records[lane].delete();
      record_count = 0;
    endfunction

    function int records_left();
      int count = 0;
      for (int lane = 0; lane < LANES; lane++)
        count += records[lane].size();
      return count;
    endfunction
  endclass

  // ==========================================================================
  // Comparator state carried between swaths: the background grid
  // ==========================================================================

  class rdc_reference;
    int grid [GRID_ROWS * GRID_COLUMNS];
    bit grid_valid = 0;
    int last_shift = 0;
    int last_rows  = 0;

    function new();
      foreach (grid[i])
        grid[i] = 0;
    endfunction

    function rdc_reference copy();
      rdc_reference other = new();
      other.grid       = grid;
      other.grid_valid = grid_valid;
      other.last_shift = last_shift;
      other.last_rows  = last_rows;
      return other;
    endfunction

    function void restore(rdc_reference other);
      grid       = other.grid;
      grid_valid = other.grid_valid;
      last_shift = other.last_shift;
      last_rows  = other.last_rows;
    endfunction

    // a core reset or an abandoned swath leaves nothing to read
    function void invalidate();
      grid_valid = 0;
    endfunction

    function bit seeds(settings_t s);
      if (!grid_valid)
        return 1;
      if (int'(s.block_shift) != last_shift || int'(s.block_rows) != last_rows)
        return 1;
      return s.grid_restart;
    endfunction

    function int grid_row(settings_t s, int block_row);
      if (s.reverse_rows)
        return int'(s.block_rows) - 1 - block_row;
      return block_row;
    endfunction

    // ------------------------------------------------------------------------
    // Seed, registration, gain and corrected reference
    // ------------------------------------------------------------------------

    function void prepare(rdc_swath sw);
      int shift  = sw.settings.block_shift;
      int rows   = sw.settings.block_rows;
      int height = 1 << shift;
      int fx     = sw.settings.fx;
      int fy     = sw.settings.fy;
      int column_gain [GRID_COLUMNS];

      sw.seeded    = seeds(sw.settings);
      sw.seed_gain = new[rows * GRID_COLUMNS];
      for (int r = 0; r < rows; r++)
        for (int node = 0; node < GRID_COLUMNS; node++)
          if (sw.seeded)
            sw.seed_gain[r * GRID_COLUMNS + node] = sw.settings.init_gain;
          else
            sw.seed_gain[r * GRID_COLUMNS + node] = grid[grid_row(sw.settings, r) * GRID_COLUMNS + node];

      // registration
      for (int y = 0; y < sw.lines; y++) begin
        int above = (y == 0) ? 0 : y - 1;
        for (int x = 0; x < COLUMNS; x++) begin
          int east = (x == COLUMNS - 1) ? x : x + 1;
          int h0   = sw.reference[sw.at(y, x)] * (64 - fx) + sw.reference[sw.at(y, east)] * fx;
          int h1   = sw.reference[sw.at(above, x)] * (64 - fx) + sw.reference[sw.at(above, east)] * fx;
          int v    = h0 * (64 - fy) + h1 * fy;
          sw.registered[sw.at(y, x)] = (v + 512) >> 10;
        end
      end

      // gain between rows, then between columns
      for (int y = 0; y < sw.lines; y++) begin
        int t      = y - height / 2;
        int low    = t >>> shift;
        int weight = 2 * (t - low * height) + 1;
        int ra     = clamp(low, 0, rows - 1);
        int rb     = clamp(low + 1, 0, rows - 1);
        for (int node = 0; node < GRID_COLUMNS; node++) begin
          longint upper = sw.seed_gain[ra * GRID_COLUMNS + node];
          longint lower = sw.seed_gain[rb * GRID_COLUMNS + node];
          column_gain[node] = int'((upper * (2 * height - weight) + lower * weight + height) >>> (shift + 1));
        end
        for (int x = 0; x < COLUMNS; x++) begin
          int tx    = x - 8;
          int left  = tx >>> 4;
          int u     = 2 * (tx - 16 * left) + 1;
          int west  = column_gain[clamp(left, 0, GRID_COLUMNS - 1)];
          int east  = column_gain[clamp(left + 1, 0, GRID_COLUMNS - 1)];
          int a     = (west * (32 - u) + east * u + 16) >>> 5;
          sw.gain[sw.at(y, x)]      = a;
          sw.corrected[sw.at(y, x)] = (sw.registered[sw.at(y, x)] * a + 8192) >>> 14;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Difference, detection, records and the grid update
    // ------------------------------------------------------------------------

    function void evaluate(rdc_swath sw);
      int shift  = sw.settings.block_shift;
      int rows   = sw.settings.block_rows;
      int height = 1 << shift;

      for (int y = 0; y < sw.lines; y++)
        for (int x = 0; x < COLUMNS; x++) begin
          int d = sw.image[sw.at(y, x)] - sw.corrected[sw.at(y, x)];
          int e = (d * sw.class_gain_of(y, x) + 32) >>> 6;
          sw.residual[sw.at(y, x)] = clamp(e, -32768, 32767);
        end

      sw.clear_records();
      for (int y = 1; y < sw.lines - 1; y++)
        for (int x = 1; x < COLUMNS - 1; x++) begin
          int w [3][3];
          int response [4];
          int magnitude;
          int peak = 0;
          logic [3:0] mask = '0;
          int all_sum = 0;
          for (int i = 0; i < 3; i++)
            for (int j = 0; j < 3; j++) begin
              w[i][j]  = sw.residual[sw.at(y + i - 1, x + j - 1)];
              all_sum += w[i][j];
            end
          response[0] = all_sum;
          response[1] = 9 * w[1][1] - all_sum;
          response[2] = 3 * (w[1][0] + w[1][1] + w[1][2]) - all_sum;
          response[3] = 3 * (w[0][1] + w[1][1] + w[2][1]) - all_sum;
          for (int f = 0; f < FILTERS; f++) begin
            magnitude = (response[f] < 0) ? -response[f] : response[f];
            if (magnitude > peak)
              peak = magnitude;
            if (magnitude > int'(sw.settings.threshold[f]))
              mask[f] = 1'b1;
          end
          if (mask != 0) begin
            logic [63:0] record;
            logic [15:0] centre    = 16'(sw.residual[sw.at(y, x)]);
            logic [16:0] peak_code = 17'(peak >> 2);
            record = {centre, peak_code, mask, 16'(y), 11'(x)};
            sw.records[(x - 1) >> 8].push_back(record);
            sw.record_count++;
          end
        end

      // background update, block by block
      for (int lane = 0; lane < LANES; lane++)
        for (int r = 0; r < rows; r++)
          for (int j = 0; j < CELLS; j++) begin
            longint sum_image = 0;
            longint sum_reference = 0;
            int     count = 0;
            longint measured;
            longint seed;
            longint updated;
            int     node = lane * CELLS + j;
            for (int y = r * height; y < (r + 1) * height; y++)
              for (int c = 16 * j; c < 16 * j + 16; c++) begin
                int x = lane * LANE_COLUMNS + c;
                if (sw.clear[sw.at(y, x)]) begin
                  sum_image     += sw.image[sw.at(y, x)];
                  sum_reference += sw.registered[sw.at(y, x)];
                  count++;
                end
              end
            if (sum_reference == 0)
              measured = 0;
            else begin
              measured = (sum_image <<< 14) / sum_reference;
              if (measured > 65535)
                measured = 65535;
            end
            seed = sw.seed_gain[r * GRID_COLUMNS + node];
            if (count >= int'(sw.settings.n_min) && sum_reference > 0)
              updated = seed + ((measured - seed) >>> sw.settings.k);
            else
              updated = seed;
            grid[grid_row(sw.settings, r) * GRID_COLUMNS + node] = int'(updated);
          end

      grid_valid = 1;
      last_shift = shift;
      last_rows  = rows;
    endfunction
  endclass

endpackage
