# ============================================================================
# rdc_top_flow.sdc : top constraints for placement and repair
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
# Ports
# ----------------------------------------------------------------------------

# scan_en and scan_mode are left free here, unlike in the sign-off modes, so
# that hold repair sees the shift paths and every clock gate passes its clock.
set budget(img)        425
set budget(ref)        615
set budget(cand)       380
set budget(axi)        940
set budget(scan_core)  [expr {0.40 * 941}]
set budget(scan_axi)   [expr {0.40 * 1882}]
set budget(reset_core) 941
set budget(reset_axi)  1882
source $constraints/rdc_top_ports.sdc

# ----------------------------------------------------------------------------
# Test-mode inputs
# ----------------------------------------------------------------------------

# scan_en and scan_mode are static in func, where sign-off holds them by case
# analysis, and the shift mode times them at its 5 ns period. Only their setup
# at the func period is dropped here, because their trees to every scan flop
# and clock gate of the top cannot settle in 0.941 ns and are not required to.
# Hold, slew and fanout repair still see them.
set_false_path -setup -from [get_ports {scan_en scan_mode}]

# ----------------------------------------------------------------------------
# Reset bypass
# ----------------------------------------------------------------------------

# A reset port reaches the registers through its synchronizer's scan_mode
# bypass only in shift mode, since func holds scan_mode at 0. That path is
# bounded here at the shift mode's reset budget (0.60 of its 5 ns period),
# as sign-off's shift mode bounds it, and not at the func period that the
# port's own bound above would give it.
set shift_reset_budget [expr {0.60 * 5000}]
foreach {port unit} {rst_core_n u_core_reset rst_axi_n u_axi_reset} {
    set bypass [get_pins -of_objects [get_cells $unit/*] -filter "direction == output"]
    set_max_delay -ignore_clock_latency $shift_reset_budget -from [get_ports $port] -through $bypass
}
