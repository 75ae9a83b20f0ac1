# ============================================================================
# top_chain_domain.tcl : chain 6 clocked by clk_core
# ============================================================================

# expect: scan/domain

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

[[$block findInst f6_0] findITerm CLK] connect [$block findNet clk_core]

write_db $::env(CASE_DB)
