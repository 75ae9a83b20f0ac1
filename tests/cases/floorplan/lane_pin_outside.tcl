# ============================================================================
# lane_pin_outside.tcl : reference pin standing half over the north edge
# ============================================================================

# expect: pins/die

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set bterm [$block findBTerm beat_ref\[0\]]
set bpin  [lindex [$bterm getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x0    [$box xMin]
set x1    [$box xMax]
set top   [[$block getDieArea] yMax]
set depth [expr {[$box yMax] - [$box yMin]}]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x0 [expr {$top - $depth / 2}] $x1 [expr {$top + $depth / 2}]
$bpin setPlacementStatus PLACED

write_db $::env(CASE_DB)
