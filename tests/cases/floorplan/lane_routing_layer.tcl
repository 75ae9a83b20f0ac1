# ============================================================================
# lane_routing_layer.tcl : signal routing allowed up to M7
# ============================================================================

# expect: layers/signal

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-M7

write_db $::env(CASE_DB)
