# ============================================================================
# lane_same.tcl : the lane written back unchanged, judged as B0
# ============================================================================

read_db $::env(CASE_IN)
write_db $::env(CASE_DB)
