# ============================================================================
# netlist_edit.tcl : netlist and chain record of a scan case
# ============================================================================

set file [open $::env(CASE_IN)]
set text [read $file]
close $file

# Flop at a position of a chain, named as the netlist writes it
proc chain_flop {index position} {
    set file [open $::env(CASE_CHAINS)]
    set lines [split [read $file] "\n"]
    close $file
    set start [lsearch -regexp $lines "^chain $index "]
    if {$start < 0} {
        error "no chain $index in $::env(CASE_CHAINS)"
    }
    set name [string map {\\ ""} [string trim [lindex $lines [expr {$start + 1 + $position}]]]]
    return [expr {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name] ? $name : "\\$name "}]
}

proc save {} {
    set file [open $::env(CASE_OUT) w]
    puts -nonewline $file $::text
    close $file
}
