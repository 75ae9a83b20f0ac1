// ============================================================================
// rdc_pkg.sv : common constants of the comparator
// ============================================================================

package rdc_pkg;

  // Sizing
  localparam int FILTERS     = 2;
  localparam int LANES       = 8;

  // Scan chains
  localparam int LANE_CHAINS = 6;
  localparam int TOP_CHAINS  = 8;
  localparam int SCAN_PORTS  = TOP_CHAINS + LANES * LANE_CHAINS;

  // Geometry
  localparam int LINE_BEATS  = 64;
  localparam int FIFO_DEPTH  = 32;

endpackage
