# ============================================================================
# pdn.tcl : top power grid from M1 to M9
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# The strips, channels and east region get the lanes' own M5 and M6 mesh.
# M7 runs north to south over the whole die, over the lanes' M6 supply pins,
# and M8 and M9 carry the supply to the top's M9 pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4   -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4   -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48  -pitch 10.8  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.2   -pitch 21.6  -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.2   -pitch 43.2  -offset 8.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays break the spacing rules above M6: V6 cuts need
# a 78 nm pitch and V8 cuts a 114 nm pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Lane grid
# ----------------------------------------------------------------------------

# Each lane's M6 supply pins are crossed by the M7 straps.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells rdc_lane \
  -halo [list $pdn_halo $pdn_halo $pdn_halo $pdn_halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

pdngen
