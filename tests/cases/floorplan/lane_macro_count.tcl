# ============================================================================
# lane_macro_count.tcl : one difference line buffer removed
# ============================================================================

# expect: macros/fakeregfile_64x64/count

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

odb::dbInst_destroy [$block findInst u_diff_line1]

write_db $::env(CASE_DB)
