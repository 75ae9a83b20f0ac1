# ============================================================================
# setup.tcl : lane partition settings
# ============================================================================

set block_lefs {}
set block_libs {}
source [file dirname [info script]]/../common/setup.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Cells and macros over the core. The outline keeps the planned 90 by 127 um
# proportions, so that eight lanes and their strips make a 5:1 top.
set utilization   0.52
set aspect_ratio  [expr {127.0 / 90.0}]
set core_margin   0.54
set macro_halo    1.0
set hold_strip    2.16
set short_row     14.0
set tap_distance  25

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers    M2-M6
set clock_layers     M4-M6
set layer_adjustment 0.25
set pin_layer_h      M4
set pin_layer_v      M5
set supply_layer     M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set density_addon  0.2
set tree_nets      {scan_en}
set scan_stripes   columns
set scan_chains    6
