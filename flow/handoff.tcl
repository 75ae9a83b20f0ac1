# ============================================================================
# handoff.tcl : hand-off netlists and one corner's parasitics
# ============================================================================

source [file dirname [info script]]/$::env(DESIGN_NAME)/setup.tcl
source [file dirname [info script]]/common/parasitics.tcl

set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "the hand-off parasitics are extracted one corner a session"
}

read_db $build_dir/6_final.odb

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The logical netlist leaves out the physical-only cells (fillers, decaps and
# taps). The physical one keeps them and the supplies, for layout against
# schematic.
if {$corner eq "ss"} {
  set physical_cells {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_cells [$master getName]
      }
    }
  }
  puts "Physical-only masters: [lsort $physical_cells]"
  write_verilog -remove_cells $physical_cells $build_dir/$design_name.v
  write_verilog -include_pwr_gnd $build_dir/${design_name}_physical.v
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

extract_corner_parasitics 6_final 0
