# ============================================================================
# top_lane_chain.tcl : chains 0 and 1 of lane 2 swapped at its pins
# ============================================================================

# expect: scan/lanes

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set lane  [$block findInst u_lane2]
set first  [[$lane findITerm scan_in\[0\]] getNet]
set second [[$lane findITerm scan_in\[1\]] getNet]
[$lane findITerm scan_in\[0\]] connect $second
[$lane findITerm scan_in\[1\]] connect $first

write_db $::env(CASE_DB)
