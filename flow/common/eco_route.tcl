# ============================================================================
# eco_route.tcl : detailed route after an ECO's incremental global route
# ============================================================================

# The caller has destroyed the wires of every net whose pins changed or
# moved and ended the incremental global route. The router keeps the other
# nets' wires as its starting point: on the routed top, one repeater took a
# first iteration of 29 minutes at 6 threads with 2,117 violations, against
# 16,669 when every wire was destroyed (run 21).
#
# A pin that finds no access point beside the kept wires stops the router
# with DRT-1231, and a route that ends with violations is not kept either.
# Either way it runs once more with every signal wire destroyed and the
# guides kept, which routed clean in runs 14, 21 and 22.
proc route_eco_detail {stage} {
  set block [ord::get_db_block]
  set drc_file $::build_dir/reports/$stage.drc

  set started [clock seconds]
  set mode touched
  set violations [route_eco_pass $drc_file message]
  if {$violations != 0} {
    puts "ECO: detailed route of the touched nets ended with $message, every signal net is routed again"
    set rerouted 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
    puts "ECO: $rerouted nets to be routed again on their guides"
    set mode whole
    set violations [route_eco_pass $drc_file message]
    if {$violations < 0} {
      error $message
    }
  }
  set minutes [expr {([clock seconds] - $started) / 60.0}]
  puts [format "ECO: detailed route of %s nets, %.1f min, %d violations" $mode $minutes $violations]
  return [list $mode $violations $minutes]
}

# One detailed route: the violations left, or -1 after DRT-1231
proc route_eco_pass {drc_file message_name} {
  upvar $message_name message
  file delete -force $drc_file
  if {[catch {
    detailed_route \
      -output_drc      $drc_file \
      -droute_end_iter 64 \
      -verbose         1
  } message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    return -1
  }
  set violations 0
  if {[file exists $drc_file]} {
    set file [open $drc_file]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  set message "$violations violations"
  return $violations
}
