# ============================================================================
# macro_moved.tcl : one SRAM moved by a placement site
# ============================================================================

# expect: macros

read_db $::env(CASE_IN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 54}] $y
        $inst setPlacementStatus $status
        puts "moved [$inst getName] by 54 database units"
        break
    }
}

write_db $::env(CASE_DB)
