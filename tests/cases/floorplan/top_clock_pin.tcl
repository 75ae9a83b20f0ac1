# ============================================================================
# top_clock_pin.tcl : clk_axi moved west of lane 3
# ============================================================================

# expect: pins/clocks

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

place_pin -pin_name clk_axi -layer M5 -location {20.0 0} -pin_size {0.072 0.072} -force_to_die_boundary

write_db $::env(CASE_DB)
