# ============================================================================
# short_rows.tcl : fill-only rows beside macros
# ============================================================================

# A row under 14 um beside a macro may be left without a tap of its own. Such
# a row is blocked for cells and holds fill only.
set tap_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend tap_boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set limit [expr {round($short_row * [[ord::get_db_block] getDbUnitsPerMicron])}]
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[$box dx] >= $limit} {
    continue
  }
  set tapped 0
  if {[dict exists $tap_boxes [$box yMin]]} {
    foreach tap [dict get $tap_boxes [$box yMin]] {
      if {[lindex $tap 0] >= [$box xMin] && [lindex $tap 1] <= [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    odb::dbBlockage_create [ord::get_db_block] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    puts "Short row [$row getName] holds fill only"
  }
}
