# ============================================================================
# lane_macro_orientation.tcl : reference line buffer unmirrored, pins facing west
# ============================================================================

# expect: macros/fakeregfile_64x64/orientation

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set buffer [$block findInst u_ref_line]
$buffer setPlacementStatus PLACED
$buffer setOrient R0

write_db $::env(CASE_DB)
