# ============================================================================
# top_lane_row.tcl : lane 2 raised 1 um out of the row
# ============================================================================

# expect: lanes/row

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set lane [$block findInst u_lane2]
$lane setPlacementStatus PLACED
$lane setLocation [[$lane getBBox] xMin] [expr {[[$lane getBBox] yMin] + $dbu}]

write_db $::env(CASE_DB)
