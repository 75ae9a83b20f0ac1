# ============================================================================
# parasitics.tcl : per-corner extraction of the routed database
# ============================================================================

set extraction_rules $platform_dir/rcx_patterns.rules

# Extracts the loaded database and writes STAGE_CORNER.spef for every corner
# of the session, then reads each into its own corner unless annotate is 0.
# The kit's rules hold one model (index 0), which sign-off also extracts for
# every corner, so the corners' files hold the same extraction: sign-off's
# SS, TT and FF files of run 22 are equal byte for byte.
proc extract_corner_parasitics {stage {annotate 1}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::extraction_rules

  set first $::build_dir/${stage}_[lindex $::corners 0].spef
  write_spef $first
  foreach corner [lrange $::corners 1 end] {
    file copy -force $first $::build_dir/${stage}_$corner.spef
  }

  if {$annotate} {
    read_corner_parasitics $stage
  }
}

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read, so the SDC is read again once the
# extraction is in. Picked on the database without parasitics, that
# register put run 22's worst hold at FF 7.7 ps away from sign-off's.
proc read_corner_parasitics {stage} {
  foreach corner $::corners {
    read_spef -corner $corner $::build_dir/${stage}_$corner.spef
  }
  read_sdc $::flow_sdc
}
