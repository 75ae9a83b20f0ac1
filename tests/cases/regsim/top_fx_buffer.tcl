# ============================================================================
# top_fx_buffer.tcl : inverter driving fx[0] in u_regs made a buffer
# ============================================================================

# expect: mismatch

set file [open $::env(CASE_IN)]
set text [read $file]
close $file

# The register bank's OFFSET.FX bit 0 leaves its flop through one inverter
set driver {(\n\s*)INVx\w+(_ASAP7_75t_\w+)(\s+\\u_regs/\S+\s+\(\.A\([^()]*\),\s*\.Y\(\\fx\[0\] \)\);)}
if {[regsub -all $driver $text {\1BUFx2\2\3} text] != 1} {
    error "no single inverter drives fx\[0\] in u_regs"
}

set file [open $::env(CASE_OUT) w]
puts -nonewline $file $text
close $file
