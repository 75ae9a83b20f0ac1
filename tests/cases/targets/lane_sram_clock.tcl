# ============================================================================
# lane_sram_clock.tcl : the SRAM clock buffers made the kit's weakest buffer
# ============================================================================

# expect: clock/transition/ss, worst at an SRAM clock buffer's own output

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set weak  [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

set count 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_sram_* [$inst getName]]} {
        $inst swapMaster $weak
        incr count
    }
}
if {$count == 0} {
    error "no SRAM clock buffer in $::env(CASE_IN)"
}

write_db $::env(CASE_DB)
