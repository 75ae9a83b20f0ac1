# ============================================================================
# lane_disturbed.tcl : 3,000 placed cells moved by a site, judged as B0
# ============================================================================

# expect: disturbance

read_db $::env(CASE_IN)
set block [ord::get_db_block]

set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$moved == 3000 || [$master isBlock] || [$master getType] eq "CORE_WELLTAP"
        || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 54}] $y
    incr moved
}
puts "moved $moved cells"

write_db $::env(CASE_DB)
