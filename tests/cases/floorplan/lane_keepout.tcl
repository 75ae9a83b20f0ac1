# ============================================================================
# lane_keepout.tcl : a gate placed against the grid SRAM
# ============================================================================

# expect: macros/fakeram_256x64/keepout

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set grid [$block findInst u_grid]
set cell [$block findInst u_valid]
$cell setLocation [expr {[[$grid getBBox] xMin] - round(0.5 * $dbu)}] [[$cell getBBox] yMin]

write_db $::env(CASE_DB)
