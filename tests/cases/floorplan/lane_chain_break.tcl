# ============================================================================
# lane_chain_break.tcl : chain 3 cut at its second flop
# ============================================================================

# expect: scan/chains

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

[[$block findInst f3_1] findITerm SI] disconnect

write_db $::env(CASE_DB)
