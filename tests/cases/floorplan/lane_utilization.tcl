# ============================================================================
# lane_utilization.tcl : core widened to the die, utilization 44%
# ============================================================================

# expect: utilization

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core [odb::Rect]
$core init 0 0 [[$block getDieArea] xMax] [[$block getDieArea] yMax]
$block setCoreArea $core

write_db $::env(CASE_DB)
