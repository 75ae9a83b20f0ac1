# ============================================================================
# lane_hold.tcl : 3,000 large hold buffers added, judged as B0
# ============================================================================

# expect: hold/area

read_db $::env(CASE_IN)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

for {set k 0} {$k < 3000} {incr k} {
    odb::dbInst_create $block $master hold$k
}

write_db $::env(CASE_DB)
