# ============================================================================
# port_registers.tcl : the lane's port registers, found by tracing the netlist
# ============================================================================
#
# Port registers: the scan flops reached from an input port, or reaching an
# output port, through logic alone, within six levels and through nets of at
# most 64 pins (the timer has no fan-out query). The caller sets
# ::skip_ports, the ports not traced; the result is the dict ::port_regs,
# keyed by instance name.

proc trace_registers {net forward depth} {
  if {$depth > 6 || [dict exists $::traced $net] || [llength [$net getITerms]] > 64} {
    return
  }
  dict set ::traced $net 1
  foreach iterm [$net getITerms] {
    if {$forward != [$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      if {[string match SDF* [$master getName]]} {
        dict set ::port_regs [$inst getName] 1
      }
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other getNet] ne "NULL" && [expr {$forward ? [$other isOutputSignal] : [$other isInputSignal]}]} {
        trace_registers [$other getNet] $forward [expr {$depth + 1}]
      }
    }
  }
}

set ::port_regs [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[lsearch -exact $::skip_ports [$bterm getName]] >= 0 || [$bterm getNet] eq "NULL"} {
    continue
  }
  set ::traced [dict create]
  trace_registers [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}] 0
}
