# ============================================================================
# lane_pin_side.tcl : reference pin moved to the south edge
# ============================================================================

# expect: pins/side

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

place_pin -pin_name beat_ref\[0\] -layer M5 -location {30.0 0} -pin_size {0.072 0.072} -force_to_die_boundary

write_db $::env(CASE_DB)
