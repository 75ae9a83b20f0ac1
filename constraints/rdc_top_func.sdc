# ============================================================================
# rdc_top_func.sdc : top constraints in functional mode
# ============================================================================

set constraints [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# clk_axi is divided 2:1 from the source of clk_core, so both share one
# origin and clk_axi rises with every second clk_core edge.
create_clock -name clk_core -period 941  -waveform {0 470.5} [get_ports clk_core]
create_clock -name clk_axi  -period 1882 -waveform {0 941}   [get_ports clk_axi]

source $constraints/rdc_common.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan shift is off and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set budget(img)        425
set budget(ref)        615
set budget(cand)       380
set budget(axi)        940
set budget(scan_core)  [expr {0.40 * 941}]
set budget(scan_axi)   [expr {0.40 * 1882}]
set budget(reset_core) 941
set budget(reset_axi)  1882
source $constraints/rdc_top_ports.sdc
