# ============================================================================
# top_keepout.tcl : a gate placed against lane 0
# ============================================================================

# expect: macros/rdc_lane/keepout

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set lane [$block findInst u_lane0]
set cell [$block findInst u_ref]
$cell setLocation [expr {[[$lane getBBox] xMax] + round(0.3 * $dbu)}] [expr {[[$lane getBBox] yMin] + round(2.16 * $dbu)}]

write_db $::env(CASE_DB)
