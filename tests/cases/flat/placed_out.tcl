# ============================================================================
# placed_out.tcl : stand-in sign-off output from a placed database
# ============================================================================

# The netlist and placement-estimated parasitics of one level, laid out as
# signoff writes its output folder, so that the flat timing script can run
# before any routed database exists. The figures are estimates.

set out $::env(CASE_OUT)
file mkdir $out/layout $out/parasitics

source $::env(CASE_SETUP)
read_db $::env(CASE_DB)
set_parasitics
estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
write_verilog $out/layout/final.v
