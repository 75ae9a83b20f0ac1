# ============================================================================
# eco_route.tcl : detailed route after an ECO's incremental global route
# ============================================================================

# The caller has destroyed the wires of every net whose pins changed or
# moved and ended the incremental global route. This router does not route
# those nets alone. With the other nets' wires kept on the routed top
# (run 27), each of its first two iterations still took 30 minutes at 6
# threads over the whole die, 2,117 spacing violations on M1 and M2 stayed
# through both, and the third stopped on DRT-1231 at a pin of an untouched
# net, after 69 minutes. Every signal net therefore loses its wires and
# keeps its guides, which routed clean in runs 14, 21 and 22.
proc route_eco_detail {stage} {
  set block [ord::get_db_block]
  set drc_file $::build_dir/reports/$stage.drc
  file delete -force $drc_file

  set started [clock seconds]
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  puts "ECO: $rerouted nets to be routed again on their guides"

  detailed_route \
    -output_drc      $drc_file \
    -droute_end_iter 64 \
    -verbose         1

  set violations 0
  if {[file exists $drc_file]} {
    set file [open $drc_file]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  set minutes [expr {([clock seconds] - $started) / 60.0}]
  puts [format "ECO: detailed route of %d nets, %.1f min, %d violations" $rerouted $minutes $violations]
  return [list whole $violations $minutes]
}
