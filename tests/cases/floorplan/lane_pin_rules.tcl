# ============================================================================
# lane_pin_rules.tcl : candidate pins removed, so their rule matches nothing
# ============================================================================

# expect: pins/rules

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach name {cand_valid cand_ready cand_data\[0\]} {
    set bterm [$block findBTerm $name]
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
}

write_db $::env(CASE_DB)
