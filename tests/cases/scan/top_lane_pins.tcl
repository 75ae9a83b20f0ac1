# ============================================================================
# top_lane_pins.tcl : scan inputs 4 and 5 of lane 0 crossed at the top
# ============================================================================

# expect: chain12/shift

source [file join [file dirname [info script]] netlist_edit.tcl]

set lane [string first "\\g_lane\[0\].u_lane " $text]
set pins [string first ".scan_in(\{" $text $lane]
set end  [string first "\})" $text $pins]
set nets [split [string range $text [expr {$pins + 10}] [expr {$end - 1}]] ","]
set nets [lreplace $nets 0 1 [lindex $nets 1] [lindex $nets 0]]
set text [string replace $text [expr {$pins + 10}] [expr {$end - 1}] [join $nets ","]]

save
