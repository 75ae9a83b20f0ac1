# ============================================================================
# lane_slvt.tcl : two cells in five swapped to their SLVT twins
# ============================================================================

# expect: vt/slvt

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set db    [ord::get_db]

set count 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name] || [incr count] % 5 >= 2} {
        continue
    }
    set twin [$db findMaster [string map {_ASAP7_75t_L _ASAP7_75t_SL} $name]]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
    }
}

write_db $::env(CASE_DB)
