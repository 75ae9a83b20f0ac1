# ============================================================================
# lane_unchained_flop.tcl : a flop left off every chain
# ============================================================================

# expect: scan/coverage

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] loose_flop]
[$flop findITerm CLK] connect [$block findNet clk_core]
$flop setLocation [expr {round(24.0 * $dbu)}] [expr {round(30.24 * $dbu)}]
$flop setPlacementStatus PLACED

write_db $::env(CASE_DB)
