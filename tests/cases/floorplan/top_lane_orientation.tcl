# ============================================================================
# top_lane_orientation.tcl : lane 2 mirrored
# ============================================================================

# expect: macros/rdc_lane/orientation

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set lane [$block findInst u_lane2]
$lane setPlacementStatus PLACED
$lane setOrient MY

write_db $::env(CASE_DB)
