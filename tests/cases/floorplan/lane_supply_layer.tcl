# ============================================================================
# lane_supply_layer.tcl : supply strap on M7
# ============================================================================

# expect: layers/supply

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set net [odb::dbNet_create $block VDD]
$net setSpecial
$net setSigType POWER
set wire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M7] [expr {10 * $dbu}] [expr {2 * $dbu}] [expr {11 * $dbu}] [expr {60 * $dbu}] STRIPE

write_db $::env(CASE_DB)
