# ============================================================================
# lane_pin_layer.tcl : reference pin raised to M7
# ============================================================================

# expect: layers/pins

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

place_pin -pin_name beat_ref\[1\] -layer M7 -location {21.0 64.8} -pin_size {0.08 0.08} -force_to_die_boundary

write_db $::env(CASE_DB)
