# ============================================================================
# lane_pin_edge.tcl : scan input pin moved inside the die
# ============================================================================

# expect: pins/edge

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set bterm [$block findBTerm scan_en]
set bpin  [lindex [$bterm getBPins] 0]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M4] [expr {20 * $dbu}] [expr {20 * $dbu}] [expr {21 * $dbu}] [expr {21 * $dbu}]
$bpin setPlacementStatus PLACED

write_db $::env(CASE_DB)
