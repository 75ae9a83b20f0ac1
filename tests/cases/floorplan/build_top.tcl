# ============================================================================
# build_top.tcl : small placed top that meets every floorplan rule
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set out      $::env(CASE_DB)
set netlist  [file rootname $out].v
set abstract [file rootname $out]_lane.lef

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

# ----------------------------------------------------------------------------
# Lane abstract
# ----------------------------------------------------------------------------

set text "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
append text "MACRO rdc_lane\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 20.0 BY 30.0 ;\n"
set pins {clk_core INPUT 10.0}
for {set i 0} {$i < 6} {incr i} {
    lappend pins "scan_in\[$i\]" INPUT [expr {2.0 + $i}] "scan_out\[$i\]" OUTPUT [expr {12.0 + $i}]
}
foreach {name direction x} $pins {
    append text "  PIN $name\n    DIRECTION $direction ;\n    USE SIGNAL ;\n    PORT\n"
    append text "      LAYER M5 ;\n        RECT $x 0.0 [expr {$x + 0.072}] 0.2 ;\n    END\n  END $name\n"
}
append text "END rdc_lane\nEND LIBRARY\n"
set file [open $abstract w]
puts -nonewline $file $text
close $file
read_lef $abstract

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Eight top chains of two flops, chains 6 and 7 in clk_axi, and six chains
# through each lane.
set ports {
    input clk_core input clk_axi input rst_core_n input rst_axi_n input scan_en
    input scan_mode input ref_valid output ref_ready input img_valid output img_ready
    output cand_valid input cand_ready input axi_awvalid output axi_awready
    input {[55:0] scan_in} output {[55:0] scan_out}
}
set text "module rdc_top (\n"
set names {}
foreach {direction port} $ports {
    lappend names [lindex $port end]
}
append text "  [join $names {, }]);\n"
foreach {direction port} $ports {
    append text "  $direction [join $port { }];\n"
}
for {set chain 0} {$chain < 8} {incr chain} {
    set previous "scan_in\[$chain\]"
    set clock [expr {$chain >= 6 ? "clk_axi" : "clk_core"}]
    for {set stage 0} {$stage < 2} {incr stage} {
        set flop f${chain}_$stage
        append text "  wire ${flop}_q;\n"
        append text "  SDFHx1_ASAP7_75t_L $flop (.CLK($clock), .D(ref_valid), .SE(scan_en), .SI($previous), .QN(${flop}_q));\n"
        set previous ${flop}_q
    }
    append text "  assign scan_out\[$chain\] = $previous;\n"
}
for {set k 0} {$k < 8} {incr k} {
    set connections {}
    lappend connections ".clk_core(clk_core)"
    for {set i 0} {$i < 6} {incr i} {
        set index [expr {8 + 6 * $k + $i}]
        append text "  wire lane${k}_out$i;\n"
        lappend connections ".scan_in\[$i\](scan_in\[$index\])" ".scan_out\[$i\](lane${k}_out$i)"
        append text "  BUFx2_ASAP7_75t_L u_out${k}_$i (.A(lane${k}_out$i), .Y(scan_out\[$index\]));\n"
    }
    append text "  rdc_lane u_lane$k ([join $connections {, }]);\n"
}
append text "  INVx2_ASAP7_75t_L u_ref (.A(f0_1_q), .Y(ref_ready));\n"
append text "  INVx2_ASAP7_75t_L u_img (.A(f1_1_q), .Y(img_ready));\n"
append text "  INVx2_ASAP7_75t_L u_cand (.A(f2_1_q), .Y(cand_valid));\n"
append text "  INVx2_ASAP7_75t_L u_axi (.A(f6_1_q), .Y(axi_awready));\n"
append text "endmodule\n"
set file [open $netlist w]
puts -nonewline $file $text
close $file

read_verilog $netlist
link_design rdc_top

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

initialize_floorplan -site asap7sc7p5t \
    -die_area  {0 0 232.2 64.8} \
    -core_area {2.052 2.16 230.148 62.64}
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
for {set k 0} {$k < 8} {incr k} {
    set lane [$block findInst u_lane$k]
    $lane setOrient R0
    $lane setLocation [expr {round((7.0 + 28.0 * $k) * $dbu)}] [expr {round(17.28 * $dbu)}]
    $lane setPlacementStatus FIRM
}
cut_rows -halo_width_x 1.0 -halo_width_y 1.0

set x 10.0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    place_inst -name [$inst getName] -origin [list $x 5.0] -status PLACED
    set x [expr {$x + 2.0}]
}
detailed_placement

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin {name layer x y} {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.072 0.072} -force_to_die_boundary
}

pin ref_valid  M5 110.0 64.8
pin ref_ready  M5 111.0 64.8
pin img_valid  M5 60.0  0
pin img_ready  M5 61.0  0
pin clk_core   M5 113.0 0
pin clk_axi    M5 115.0 0
set y 4.0
foreach name {cand_valid cand_ready axi_awvalid axi_awready rst_core_n rst_axi_n scan_en scan_mode} {
    pin $name M4 232.2 $y
    set y [expr {$y + 0.48}]
}
for {set chain 0} {$chain < 8} {incr chain} {
    pin scan_in\[$chain\]  M4 232.2 [expr {8.0 + 0.48 * $chain}]
    pin scan_out\[$chain\] M6 232.2 [expr {8.24 + 0.48 * $chain}]
}
for {set chain 8} {$chain < 56} {incr chain} {
    pin scan_in\[$chain\]  M5 [expr {120.0 + 1.0 * ($chain - 8)}] 0
    pin scan_out\[$chain\] M5 [expr {120.5 + 1.0 * ($chain - 8)}] 0
}

set_routing_layers -signal M2-M7
write_db $out
