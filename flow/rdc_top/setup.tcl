# ============================================================================
# setup.tcl : top settings
# ============================================================================

# The placed lane's views serve the floorplan and placement, and the routed
# lane's hand-off views every later stage.
set lane_dir   $::env(LANE_DIR)
set lane_view  $::env(LANE_VIEW)
set block_lefs [list $lane_dir/$lane_view.lef]
set block_libs {}
foreach corner [split [string trim $::env(CORNERS)]] {
  lappend block_libs $corner $lane_dir/${lane_view}_$corner.lib
}
source [file dirname [info script]]/../common/setup.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Channels between lanes stay under the 10 um limit. Strips and the east
# region are sized from their own cells at this utilization, and the strips
# also from their east-west tracks.
set lane_count      8
set channel         8.0
set core_margin     1.08
set strip_util      0.45
set east_util       0.50
set track_density   20.0
set strip_minimum   10.0
set east_minimum    20.0
set macro_halo      1.0
# The core grid's straps stop this far from a lane. At the placement halo
# (1.0 um) the M5 straps stopped short of the first rail above the lane
# row, whose VSS then came along 500 um of M1 and M2: 10% drop there at the
# placed stage, 7.4% at sign-off (runs/run12, run15).
set pdn_halo        0.3
set short_row       14.0
set tap_distance    25

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers    M2-M7
set clock_layers     M4-M7
set layer_adjustment 0.25
set pin_layer_h      M4
set pin_layer_v      M5
set supply_layer     M9

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set density_addon  0.2
set tree_nets      {scan_en}
set scan_stripes   rows
