# ============================================================================
# lane_chain_length.tcl : chain 4 lengthened to 2003 flops
# ============================================================================

# expect: scan/length

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set clock  [$block findNet clk_core]
set last   [$block findInst f4_2]
set out    [[$last findITerm QN] getNet]
[$last findITerm QN] disconnect
for {set stage 0} {$stage < 2000} {incr stage} {
    set link [odb::dbNet_create $block link_$stage]
    [$last findITerm QN] connect $link
    set flop [odb::dbInst_create $block $master extra_$stage]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SI] connect $link
    set last $flop
}
[$last findITerm QN] connect $out

write_db $::env(CASE_DB)
