# ============================================================================
# top_channel.tcl : lanes 5 to 7 moved 3 um east, a channel of 11 um
# ============================================================================

# expect: channels

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

for {set k 5} {$k < 8} {incr k} {
    set lane [$block findInst u_lane$k]
    $lane setPlacementStatus PLACED
    $lane setLocation [expr {[[$lane getBBox] xMin] + 3 * $dbu}] [[$lane getBBox] yMin]
}

write_db $::env(CASE_DB)
