# ============================================================================
# build_lane.tcl : small placed lane that meets every floorplan rule
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set out      $::env(CASE_DB)
set netlist  [file rootname $out].v

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Six chains of three flops. Chain 0 passes a buffer and chain 1 is clocked
# through a clock gate, so that tracing meets both.
set ports {
    input clk_core input rst_core_n input scan_en input advance input beat_valid
    input {[1:0] beat_ref} input {[1:0] beat_img} input cand_ready
    output cand_valid output {[0:0] cand_data} input {[0:0] halo_ref_in}
    output {[0:0] halo_ref_out} output {[0:0] halo_gain_east_out}
    input {[0:0] halo_gain_west_in} input {[5:0] scan_in} output {[5:0] scan_out}
}
set text "module rdc_lane (\n"
set names {}
foreach {direction port} $ports {
    lappend names [lindex $port end]
}
append text "  [join $names {, }]);\n"
foreach {direction port} $ports {
    append text "  $direction [join $port { }];\n"
}
append text "  wire gclk;\n"
append text "  ICGx1_ASAP7_75t_L u_gate (.CLK(clk_core), .ENA(advance), .SE(scan_en), .GCLK(gclk));\n"
for {set chain 0} {$chain < 6} {incr chain} {
    set previous "scan_in\[$chain\]"
    for {set stage 0} {$stage < 3} {incr stage} {
        set flop f${chain}_$stage
        set clock [expr {$chain == 1 ? "gclk" : "clk_core"}]
        append text "  wire ${flop}_q;\n"
        append text "  SDFHx1_ASAP7_75t_L $flop (.CLK($clock), .D(beat_img\[0\]), .SE(scan_en), .SI($previous), .QN(${flop}_q));\n"
        set previous ${flop}_q
        if {$chain == 0 && $stage == 0} {
            append text "  wire ${flop}_b;\n"
            append text "  BUFx2_ASAP7_75t_L u_scan_buffer (.A(${flop}_q), .Y(${flop}_b));\n"
            set previous ${flop}_b
        }
    }
    append text "  assign scan_out\[$chain\] = $previous;\n"
}
append text "  INVx2_ASAP7_75t_L u_valid (.A(f2_2_q), .Y(cand_valid));\n"
append text "  INVx2_ASAP7_75t_L u_data (.A(f3_2_q), .Y(cand_data\[0\]));\n"
append text "  INVx2_ASAP7_75t_L u_halo (.A(f4_2_q), .Y(halo_ref_out\[0\]));\n"
append text "  INVx2_ASAP7_75t_L u_gain (.A(f5_2_q), .Y(halo_gain_east_out\[0\]));\n"
append text "  fakeram_256x64 u_grid (.clk(clk_core), .ce_in(beat_valid), .we_in(cand_ready));\n"
foreach name {u_ref_line u_diff_line0 u_diff_line1} {
    append text "  fakeregfile_64x64 $name (.rclk(clk_core), .wclk(clk_core), .ren_in(beat_valid));\n"
}
append text "endmodule\n"
set file [open $netlist w]
puts -nonewline $file $text
close $file

read_verilog $netlist
link_design rdc_lane

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

initialize_floorplan -site asap7sc7p5t \
    -die_area  {0 0 49.032 64.8} \
    -core_area {2.052 2.16 47.088 62.64}
source $platform/openRoad/make_tracks.tcl

place_macro -macro_name u_diff_line0 -location {2.2 2.2}   -orientation MY
place_macro -macro_name u_diff_line1 -location {11.6 2.2}  -orientation MY
place_macro -macro_name u_ref_line   -location {2.2 34.4}  -orientation MY
place_macro -macro_name u_grid       -location {30.2 11.2} -orientation R0
cut_rows -halo_width_x 1.2 -halo_width_y 1.2

set x 22.0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    place_inst -name [$inst getName] -origin [list $x 30.0] -status PLACED
    set x [expr {$x + 0.3}]
    if {$x > 27.0} {
        set x 22.0
    }
}
detailed_placement

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin {name layer x y} {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.072 0.072} -force_to_die_boundary
}

pin beat_ref\[0\]           M5 20.0 64.8
pin beat_ref\[1\]           M5 21.0 64.8
pin beat_img\[0\]           M5 20.0 0
pin beat_img\[1\]           M5 21.0 0
pin cand_valid              M5 24.0 0
pin cand_ready              M5 25.0 0
pin cand_data\[0\]          M5 26.0 0
pin halo_ref_in\[0\]        M4 49.032 5.0
pin halo_gain_east_out\[0\] M4 49.032 6.0
pin halo_ref_out\[0\]       M4 0 33.0
pin halo_gain_west_in\[0\]  M4 0 32.0
set y 56.0
foreach name {clk_core rst_core_n scan_en advance beat_valid} {
    pin $name M4 49.032 $y
    set y [expr {$y - 1.0}]
}
for {set chain 0} {$chain < 6} {incr chain} {
    pin scan_in\[$chain\]  M4 49.032 [expr {58.0 + 0.5 * $chain}]
    pin scan_out\[$chain\] M4 0 [expr {58.0 + 0.5 * $chain}]
}

set_routing_layers -signal M2-M6
write_db $out
