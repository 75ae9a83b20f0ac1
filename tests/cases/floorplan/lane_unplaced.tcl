# ============================================================================
# lane_unplaced.tcl : one gate left unplaced
# ============================================================================

# expect: placed

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

[$block findInst u_halo] setPlacementStatus NONE

write_db $::env(CASE_DB)
