# ============================================================================
# top_pin_outside.tcl : scan output pin standing half over the east edge
# ============================================================================

# expect: pins/die

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set bterm [$block findBTerm scan_out\[0\]]
set bpin  [lindex [$bterm getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set y0    [$box yMin]
set y1    [$box yMax]
set right [[$block getDieArea] xMax]
set depth [expr {[$box xMax] - [$box xMin]}]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {$right - $depth / 2}] $y0 [expr {$right + $depth / 2}] $y1
$bpin setPlacementStatus PLACED

write_db $::env(CASE_DB)
