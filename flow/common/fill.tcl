# ============================================================================
# fill.tcl : fill and extraction of the routed database
# ============================================================================

source [file dirname [info script]]/../$::env(DESIGN_NAME)/setup.tcl
source [file dirname [info script]]/parasitics.tcl

# The routed stage to fill: a block with a routed ECO names it.
set ::clock_tree_built 1
if {[info exists ::env(FILL_FROM)]} {
  load_stage $::env(FILL_FROM)
} else {
  load_stage 5_2_route
}

# Fillers only: decap cells placed after routing can touch the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

rename_net_named_insts
rename_port_named_nets

write_db $build_dir/6_1_fill.odb

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

extract_corner_parasitics 6_1_fill 0
