# ============================================================================
# grid_strap.tcl : one shape of the power grid removed
# ============================================================================

# expect: grid

read_db $::env(CASE_IN)
set block [ord::get_db_block]

set removed ""
foreach net [$block getNets] {
    if {![$net isSpecial] || $removed ne ""} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set removed "[$net getName] [[$box getTechLayer] getName]"
                odb::dbSBox_destroy $box
                break
            }
        }
        if {$removed ne ""} {
            break
        }
    }
}
if {$removed eq ""} {
    error "no power grid wire to remove"
}
puts "removed one wire of $removed"

write_db $::env(CASE_DB)
