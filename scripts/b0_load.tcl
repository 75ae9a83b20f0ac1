# ============================================================================
# b0_load.tcl : hold and transition load of the B0 ECO
# ============================================================================

proc setting {name {default ""}} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set step     [setting B0_STEP]
set level    [setting B0_LEVEL]
set mode     [setting B0_MODE func]
set corner   [setting B0_CORNER ss]
set out      [setting B0_OUT build/b0_load]
set root     [file dirname [file dirname [file normalize [info script]]]]
set lib_dir  [setting FLOW_HOME]/platforms/asap7/lib/NLDM
set item     b0/$step

# B0 targets, specification section 13
set hold_ps       [setting B0_HOLD_PS 10]
set slew_ps       [setting B0_SLEW_PS 100]
set clock_slew_ps [setting B0_CLOCK_SLEW_PS 60]
set share_pct     [setting B0_SHARE_PCT 4]
set hold_area_pct [setting B0_HOLD_AREA_PCT 8]

# A transport net is one whose farthest load lies more than this Manhattan
# distance from its driver.
set span_um [setting B0_SPAN_UM 100]
set bin_um  [setting B0_BIN_UM 10]

proc stop {text} {
    puts "FAIL $::item: $text"
    exit 1
}

proc require_file {path what} {
    if {$path eq "" || ![file isfile $path]} {
        stop "no $what at '$path'"
    }
}

proc tsv_write {path rows} {
    set file [open $path w]
    foreach row $rows {
        puts $file [join $row \t]
    }
    close $file
}

proc tsv_read {path} {
    set rows {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {$line ne ""} {
            lappend rows [split $line \t]
        }
    }
    close $file
    return $rows
}

if {$step ni {cells level flat summary}} {
    stop "B0_STEP must be cells, level, flat or summary, not '$step'"
}
if {$step ne "summary"} {
    if {$corner ni {ss ff}} {
        stop "B0_CORNER must be ss or ff, not '$corner'"
    }
    if {$mode ni {func shift}} {
        stop "B0_MODE must be func or shift, not '$mode'"
    }
}
file mkdir $out

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# One corner a session. The SRAMs have a typical view only, which stands in
# at both corners under the SDC's 10% derate.
proc read_views {corner lane_lib} {
    set kit_corner [string toupper $corner]
    set libs {}
    foreach flavour {RVT LVT SLVT} {
        lappend libs $::lib_dir/asap7sc7p5t_AO_${flavour}_${kit_corner}_nldm_211120.lib.gz
        lappend libs $::lib_dir/asap7sc7p5t_INVBUF_${flavour}_${kit_corner}_nldm_220122.lib.gz
        lappend libs $::lib_dir/asap7sc7p5t_OA_${flavour}_${kit_corner}_nldm_211120.lib.gz
        lappend libs $::lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${kit_corner}_nldm_211120.lib.gz
        lappend libs $::lib_dir/asap7sc7p5t_SEQ_${flavour}_${kit_corner}_nldm_220123.lib
    }
    lappend libs $::lib_dir/fakeram_256x64.lib $::lib_dir/fakeregfile_64x64.lib
    if {$lane_lib ne ""} {
        lappend libs $lane_lib
    }
    # The kit's STA-1212 warning is about a timing group in a cell never used
    if {[llength [info commands suppress_message]]} {
        suppress_message STA 1212
    }
    foreach lib $libs {
        require_file $lib "Liberty view"
        if {[catch {read_liberty $lib} message]} {
            stop "$lib can't be read: $message"
        }
    }
}

# Parasitics are named after the kit's corner, in either case
proc spef_in {folder} {
    foreach name [list [string toupper $::corner] $::corner] {
        if {[file isfile $folder/$name.spef]} {
            return $folder/$name.spef
        }
    }
    stop "no file $folder/[string toupper $::corner].spef"
}

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------

# Each candidate is timed as the middle stage of a chain of three, so that
# it sees its own kind's slew, with 1 fF of wire on each of its nets.
if {$step eq "cells"} {
    set item b0/cells/$corner
    set candidates {}
    foreach kind {HB1xp67 HB2xp67 HB3xp67 HB4xp67 BUFx2} {
        foreach suffix {R L SL} {
            lappend candidates ${kind}_ASAP7_75t_$suffix
        }
    }
    set wire_ff  [setting B0_CELL_WIRE_FF 1.0]
    set input_ps [setting B0_CELL_SLEW_PS 20]

    set netlist $out/cells.v
    set file [open $netlist w]
    set ports {}
    set index 0
    foreach cell $candidates {
        lappend ports in_$index out_$index
        incr index
    }
    puts $file "module b0_cells ([join $ports {, }]);"
    set index 0
    foreach cell $candidates {
        puts $file "  input in_$index;"
        puts $file "  output out_$index;"
        puts $file "  wire a_$index, b_$index;"
        puts $file "  $cell first_$index (.A(in_$index), .Y(a_$index));"
        puts $file "  $cell middle_$index (.A(a_$index), .Y(b_$index));"
        puts $file "  $cell last_$index (.A(b_$index), .Y(out_$index));"
        incr index
    }
    puts $file "endmodule"
    close $file

    read_views $corner ""
    if {[catch {
        read_verilog $netlist
        link_design b0_cells
    } message]} {
        stop "the delay cells don't link: $message"
    }
    create_clock -name virtual -period 1000
    set_input_delay 0 -clock virtual [all_inputs]
    set_input_transition $input_ps [all_inputs]
    set_load $wire_ff [get_nets {a_* b_*}]
    set_load $wire_ff [all_outputs]

    # Rise then fall, read from the delay calculator's own report
    set rows {}
    set index 0
    foreach cell $candidates {
        set report $out/cells_$corner.dcalc
        report_dcalc -from middle_$index/A -to middle_$index/Y -digits 2 > $report
        set file [open $report]
        set delays [regexp -all -inline -line {^Delay = ([0-9.]+)$} [read $file]]
        close $file
        if {[llength $delays] != 4} {
            stop "no rise and fall delay for $cell in $report"
        }
        set area [get_property [lindex [get_lib_cells */$cell] 0] area]
        lappend rows [list $cell [lindex $delays 1] [lindex $delays 3] [format %.4f $area]]
        incr index
    }
    tsv_write $out/cells_$corner.tsv $rows
    puts "B0 cells $corner: [llength $rows] delay cells timed"
    exit 0
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The sign-off SDC of the mode, then the B0 figures in place of A0's. The
# hold uncertainty and derates that it sets are read back and recorded.
proc apply_constraints {sdc_files} {
    set ::clock_tree_built 1
    foreach sdc $sdc_files {
        require_file $sdc "SDC"
    }
    if {[catch {
        read_sdc [lindex $sdc_files 0]
        foreach sdc [lrange $sdc_files 1 end] {
            source $sdc
        }
    } message]} {
        stop "the constraints can't be read: $message"
    }

    set written $::out/$::tag.a0.sdc
    write_sdc -no_timestamp $written
    set file [open $written]
    set text [read $file]
    close $file
    set a0_hold {}
    foreach {-> value clock} [regexp -all -inline -line {^set_clock_uncertainty -hold (\S+) (\S+)$} $text] {
        lappend a0_hold $clock [format %.1f $value]
    }
    if {![llength $a0_hold]} {
        stop "the SDC sets no hold uncertainty"
    }
    set derates {}
    foreach line [regexp -all -inline -line {^set_timing_derate .*$} $text] {
        if {[regexp {^set_timing_derate -(early|late) (\S+)$} $line -> side value]} {
            dict set derates $side $value
        }
    }
    if {![dict exists $derates early] || ![dict exists $derates late]} {
        stop "the SDC sets no global early and late derate"
    }
    if {abs([dict get $derates early] - 0.95) > 1e-6 || abs([dict get $derates late] - 1.05) > 1e-6} {
        stop "derates $derates, not the 5% that sign-off times with"
    }

    set_clock_uncertainty -hold $::hold_ps [all_clocks]
    set_max_transition $::slew_ps [current_design]
    set_max_transition -clock_path $::clock_slew_ps [all_clocks]
    return [list a0_hold $a0_hold derate_early [dict get $derates early] derate_late [dict get $derates late]]
}

proc annotation_gaps {} {
    set path $::out/$::tag.annotation
    report_parasitic_annotation -report_unannotated > $path
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        stop "no annotation summary in $path"
    }
    return $count
}

# ----------------------------------------------------------------------------
# Hold and transition misses
# ----------------------------------------------------------------------------

# A pin, or the pin of a port, by its name
proc pin_named {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set port [get_ports -quiet $name]
        if {[llength $port]} {
            set pin [sta::get_port_pin $port]
        }
    }
    if {![llength $pin]} {
        stop "no pin or port '$name'"
    }
    return $pin
}

# The net at a pin. A port's pin gives none, so its own net is taken.
proc net_at {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} {
        set net [get_nets -quiet [get_full_name $pin]]
    }
    return $net
}

proc pin_master {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    get_property [$pin instance] ref_name
}

# Worst path to every endpoint below zero. The sum must give the timer's own
# TNS, or a path group was lost. Path ends are read at once, because a later
# query of a pin's slack rebuilds the search and frees them.
proc hold_misses {} {
    set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -slack_max 0]
    set worst [dict create]
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack >= 0} {
            continue
        }
        set end_pin [get_property $end endpoint]
        set name    [get_full_name $end_pin]
        if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
            dict set worst $name [list $slack [get_property $end startpoint] $end_pin]
        }
    }
    set total 0.0
    dict for {name entry} $worst {
        set total [expr {$total + [lindex $entry 0]}]
    }
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    if {abs($total - $tns) > 0.05 * abs($tns) + 0.5} {
        stop [format "hold misses sum to %.1f ps, the timer's TNS is %.1f ps" $total $tns]
    }
    return $worst
}

proc hold_class {start end flat} {
    set start_master [pin_master $start]
    set end_master   [pin_master $end]
    if {$flat} {
        set start_lane [lane_of [get_full_name $start]]
        set end_lane   [lane_of [get_full_name $end]]
        if {$start_master eq "port" || $end_master eq "port"} {
            return port
        }
        if {$end_lane ne "" && $start_lane eq $end_lane} {
            return "lane: [cell_class $start $end $start_master $end_master]"
        }
        if {$end_lane ne "" && $start_lane ne ""} {
            return "lane to lane"
        }
        if {$end_lane ne ""} {
            return "top to lane"
        }
        if {$start_lane ne ""} {
            return "lane to top"
        }
        return [cell_class $start $end $start_master $end_master]
    }
    if {$start_master eq "port" || $end_master eq "port"} {
        return port
    }
    if {$end_master eq "rdc_lane"} {
        return [expr {$start_master eq "rdc_lane" ? "lane to lane" : "top to lane"}]
    }
    if {$start_master eq "rdc_lane"} {
        return "lane to top"
    }
    cell_class $start $end $start_master $end_master
}

proc cell_class {start end start_master end_master} {
    if {[string match fake* $start_master] || [string match fake* $end_master]} {
        return sram
    }
    if {[get_property $end lib_pin_name] eq "SI" && [regexp {^(SDF|DFF)} $start_master]} {
        return "scan hop"
    }
    if {[string match ICG* $end_master]} {
        return "clock gate"
    }
    return register
}

# Pins over their limit, as the timer's own report lists them
proc slew_misses {} {
    set path $::out/$::tag.slew_report
    report_check_types -max_slew -violators -max_count 100000000 -digits 2 > $path
    set file [open $path]
    set misses {}
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit slew]} {
            close $file
            stop "unparsed line in $path: '$line'"
        }
        lappend misses $pin $limit $slew
    }
    close $file
    return $misses
}

# ----------------------------------------------------------------------------
# Level session
# ----------------------------------------------------------------------------

if {$step eq "level"} {
    if {$level ni {lane top}} {
        stop "B0_LEVEL must be lane or top, not '$level'"
    }
    set tag  ${level}_${mode}_$corner
    set item b0/$level/$mode/$corner
    set db   [setting B0_[string toupper $level]_DB]
    require_file $db "$level database"
    set spef [spef_in [setting B0_[string toupper $level]_SPEF]]
    set lane_lib ""
    if {$level eq "top"} {
        set lane_lib [setting B0_LANE_VIEWS]/rdc_lane_$corner.lib
    }

    read_views $corner $lane_lib
    suppress_message ORD 2056
    if {[catch {read_db $db} message]} {
        stop "$db can't be read: $message"
    }
    if {[catch {read_spef $spef} message]} {
        stop "$spef can't be read: $message"
    }
    set sdc_files [list $root/constraints/rdc_${level}_$mode.sdc]
    set facts [apply_constraints $sdc_files]
    dict set facts unannotated [annotation_gaps]

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]

    # Standard cells as the project's checks count them, and the placed area
    # of each bin, with the macros' share of a bin taken out of its room
    proc area_of {master} {
        expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
    }
    proc bin_of {x y} {
        list [expr {int(($x - [$::core xMin]) / $::dbu / $::bin_um)}] \
             [expr {int(($y - [$::core yMin]) / $::dbu / $::bin_um)}]
    }
    set cells      0
    set cell_area  0.0
    set hold_count 0
    set hold_area  0.0
    array set used {}
    array set blocked {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        set box    [$inst getBBox]
        if {[$master isBlock]} {
            set step_dbu [expr {$bin_um * $dbu}]
            for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step_dbu} {
                for {set y [$box yMin]} {$y < [$box yMax]} {incr y $step_dbu} {
                    set bin [bin_of $x $y]
                    set x_end [expr {min([$box xMax], $x + $step_dbu)}]
                    set y_end [expr {min([$box yMax], $y + $step_dbu)}]
                    set blocked($bin) [expr {[info exists blocked($bin)] ? $blocked($bin) : 0.0}]
                    set blocked($bin) [expr {$blocked($bin) + double($x_end - $x) * ($y_end - $y) / $dbu / $dbu}]
                }
            }
            continue
        }
        if {[$master isFiller] || [regexp {^(FILLER|DECAP)} $name]} {
            continue
        }
        set area [area_of $master]
        set bin  [bin_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set used($bin) [expr {[info exists used($bin)] ? $used($bin) + $area : $area}]
        if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        # Repair names its buffers in the scope of the net it splits, as the
        # targets check counts them; the full name alone left out those
        # inside a module's scope (4.68% against 6.07% on run 36's top).
        if {[string match hold* [lindex [split [$inst getName] /] end]] && [regexp {^(BUF|HB)} $name]} {
            incr hold_count
            set hold_area [expr {$hold_area + $area}]
        }
    }
    dict set facts cells $cells
    dict set facts cell_area [format %.2f $cell_area]
    dict set facts hold_buffers $hold_count
    dict set facts hold_area [format %.2f $hold_area]

    # Density of the bins of some points, clamped at 95%. A bin under a
    # macro has no room, so a fix at a macro pin is placed by its other end.
    proc density_of {points} {
        set densities {}
        foreach {x y} $points {
            set bin [bin_of $x $y]
            set room [expr {$::bin_um * $::bin_um}]
            if {[info exists ::blocked($bin)]} {
                set room [expr {$room - $::blocked($bin)}]
            }
            if {$room < 0.1 * $::bin_um * $::bin_um} {
                continue
            }
            set area [expr {[info exists ::used($bin)] ? $::used($bin) : 0.0}]
            lappend densities [expr {min(0.95, $area / $room)}]
        }
        if {![llength $densities]} {
            return 0.950
        }
        format %.3f [expr {[tcl::mathop::+ {*}$densities] / [llength $densities]}]
    }

    proc location {pin} {
        if {[$pin is_top_level_port]} {
            set box [[$::block findBTerm [get_full_name $pin]] getBBox]
        } else {
            set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
        }
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    proc um {value} {
        format %.2f [expr {double($value) / $::dbu}]
    }

    # Routed length of a net on each layer, from its wire
    proc route_by_layer {net} {
        set lengths [dict create]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            return $lengths
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set last {}
        while {1} {
            set op [$decoder next]
            if {$op == $::odb::dbWireDecoder_END_DECODE} {
                break
            }
            if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint] 0 1]
                set layer [[$decoder getLayer] getName]
                if {[llength $last] && [lindex $last 0] eq $layer} {
                    set length [expr {abs([lindex $point 0] - [lindex $last 1]) + abs([lindex $point 1] - [lindex $last 2])}]
                    dict incr lengths $layer $length
                }
                set last [list $layer {*}$point]
            } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
                if {[llength $last]} {
                    set last [list [[$decoder getLayer] getName] {*}[lrange $last 1 2]]
                }
            } else {
                set last {}
            }
        }
        return $lengths
    }

    # Hold
    set rows {}
    dict for {name entry} [hold_misses] {
        lassign $entry slack start_pin end_pin
        set class     [hold_class $start_pin $end_pin 0]
        set net       [net_at $end_pin]
        set net_name  [expr {[llength $net] ? [get_full_name $net] : $name}]
        lassign [location $end_pin] x y
        set points [list $x $y]
        if {[pin_master $end_pin] eq "port" || [[[sta::sta_to_db_inst [$end_pin instance]] getMaster] isBlock]} {
            set points {}
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
                lappend points {*}[location $pin]
            }
        }
        set setup [get_property $end_pin slack_max]
        if {![string is double -strict $setup]} {
            set setup 1e6
        }
        lappend rows [list $class $name [get_full_name $start_pin] [format %.2f $slack] $net_name \
            [um $x] [um $y] [density_of $points] [format %.2f [expr {min($setup, 1e6)}]]]
    }
    tsv_write $out/$tag.hold $rows
    dict set facts hold_misses [llength $rows]

    # Setup room at SS of the endpoints that miss hold at FF in this mode
    if {$corner eq "ss"} {
        set rows {}
        set ff_holds $out/${level}_${mode}_ff.hold
        if {[file isfile $ff_holds]} {
            foreach row [tsv_read $ff_holds] {
                set pin [pin_named [lindex $row 1]]
                set setup [get_property $pin slack_max]
                if {![string is double -strict $setup]} {
                    set setup 1e6
                }
                lappend rows [list [lindex $row 1] [format %.2f [expr {min($setup, 1e6)}]]]
            }
        }
        tsv_write $out/$tag.setup $rows
    }

    # Transition
    set by_net [dict create]
    foreach {pin_name limit slew} [slew_misses] {
        set pin [pin_named $pin_name]
        set net [net_at $pin]
        if {![llength $net]} {
            stop "no net at '$pin_name'"
        }
        set net_name [get_full_name $net]
        set kind [expr {$limit <= $clock_slew_ps ? "clock" : "data"}]
        if {[dict exists $by_net $net_name]} {
            lassign [dict get $by_net $net_name] count worst kind_before
            dict set by_net $net_name [list [incr count] [expr {max($worst, $slew)}] \
                [expr {$kind_before eq "clock" ? "clock" : $kind}]]
        } else {
            dict set by_net $net_name [list 1 $slew $kind]
        }
    }
    set rows {}
    set pins_over 0
    dict for {net_name entry} $by_net {
        lassign $entry count worst kind
        incr pins_over $count
        set net [sta::sta_to_db_net [get_nets $net_name]]
        set driver {}
        set loads  {}
        set touches {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} {
                lappend touches [$master getName]
            }
            set box [[$iterm getInst] getBBox]
            set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {[$iterm isOutputSignal]} {
                set driver [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$master getName] {*}$point]
            } elseif {[$iterm isInputSignal]} {
                lappend loads $point
            }
        }
        foreach bterm [$net getBTerms] {
            lappend touches port
            set box [$bterm getBBox]
            set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {[$bterm getIoType] eq "INPUT"} {
                set driver [list [$bterm getName] port {*}$point]
            } else {
                lappend loads $point
            }
        }
        if {![llength $driver]} {
            stop "no driver of net $net_name"
        }
        lassign $driver driver_pin driver_master x y
        set points [list $x $y]
        if {$driver_master eq "port" || [regexp {^(rdc_lane|fake)} $driver_master]} {
            set points [concat {*}$loads]
        }
        set span 0
        foreach load $loads {
            set span [expr {max($span, abs([lindex $load 0] - $x) + abs([lindex $load 1] - $y))}]
        }
        set route 0
        dict for {layer length} [route_by_layer $net] {
            incr route $length
        }
        if {$kind eq "clock"} {
            set class "clock pin"
        } elseif {"port" in $touches} {
            set class port
        } elseif {"rdc_lane" in $touches} {
            set class "lane pin"
        } elseif {[lsearch -glob $touches fake*] >= 0} {
            set class sram
        } elseif {$span > $span_um * $dbu} {
            set class "long net"
        } else {
            set class "short net"
        }
        lappend rows [list $class $net_name $count [format %.2f $worst] [um $span] [um $route] \
            $driver_pin $driver_master [um $x] [um $y] [density_of $points]]
    }
    tsv_write $out/$tag.slew $rows
    dict set facts slew_nets [llength $rows]
    dict set facts slew_pins $pins_over

    # Repeater reach on the design's own extraction: single-load nets of
    # the large buffers routed mostly on M3 to M5, with the slew at the load
    if {$corner eq "ss" && $mode eq "func"} {
        set rows {}
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUFx4f|BUFx6f|BUFx8)_ASAP7} $master -> family]} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
                continue
            }
            set load {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
                    set load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                }
            }
            if {$load eq ""} {
                continue
            }
            set total 0
            set middle 0
            dict for {layer length} [route_by_layer $net] {
                incr total $length
                if {$layer in {M3 M4 M5}} {
                    incr middle $length
                }
            }
            if {$total < 5 * $dbu || $middle < 0.8 * $total} {
                continue
            }
            set slew [get_property [get_pins $load] slew_max]
            set input_slew [get_property [get_pins [$inst getName]/A] slew_max]
            lappend rows [list $family [um $total] [format %.2f $slew] [format %.2f $input_slew]]
        }
        tsv_write $out/$tag.reach $rows
        dict set facts reach_samples [llength $rows]
    }

    dict set facts hold_wns [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    dict set facts hold_tns [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    dict set facts setup_wns [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    dict set facts database $db
    dict set facts parasitics $spef
    set rows {}
    dict for {key value} $facts {
        lappend rows [list $key $value]
    }
    tsv_write $out/$tag.info $rows
    puts [format "B0 %s %s %s: %d hold misses (worst %s ps), %d pins over on %d nets, %d cells" \
        $level $mode $corner [dict get $facts hold_misses] [dict get $facts hold_wns] \
        [dict get $facts slew_pins] [dict get $facts slew_nets] $cells]
    exit 0
}

# ----------------------------------------------------------------------------
# Flat session
# ----------------------------------------------------------------------------

# The top and its eight lanes as scripts/flat_timing.tcl loads them
proc lane_of {name} {
    foreach lane $::lane_names {
        if {[string first $lane/ $name] == 0} {
            return $lane
        }
    }
    return ""
}

if {$step eq "flat"} {
    set tag  flat_${mode}_$corner
    set item b0/flat/$mode/$corner
    set top_netlist  [setting B0_TOP_NETLIST]
    set lane_netlist [setting B0_LANE_NETLIST]
    require_file $top_netlist "top netlist"
    require_file $lane_netlist "lane netlist"
    set top_spef  [spef_in [setting B0_TOP_SPEF]]
    set lane_spef [spef_in [setting B0_LANE_SPEF]]

    read_views $corner ""
    if {[catch {
        read_verilog $lane_netlist
        read_verilog $top_netlist
        link_design rdc_top
    } message]} {
        stop "the netlists don't link: $message"
    }
    set lanes [get_cells -quiet -filter "ref_name == rdc_lane" *]
    if {[llength $lanes] != 8} {
        stop "[llength $lanes] instances of rdc_lane in the top, not 8"
    }
    set lane_names [lmap lane $lanes {get_full_name $lane}]
    if {[catch {
        read_spef $top_spef
        foreach lane $lanes {
            read_spef -path [get_full_name $lane] $lane_spef
        }
    } message]} {
        stop "the parasitics can't be read: $message"
    }
    set facts [apply_constraints [list $root/constraints/rdc_top_$mode.sdc $root/constraints/rdc_lane_macros.sdc]]
    dict set facts unannotated [annotation_gaps]

    proc context_of {name} {
        set lane [lane_of $name]
        if {$lane eq ""} {
            return [list top $name]
        }
        list $lane [string range $name [string length $lane/] end]
    }

    set rows {}
    dict for {name entry} [hold_misses] {
        lassign $entry slack start_pin end_pin
        set net       [net_at $end_pin]
        set setup     [get_property $end_pin slack_max]
        if {![string is double -strict $setup]} {
            set setup 1e6
        }
        lappend rows [list [hold_class $start_pin $end_pin 1] $name [get_full_name $start_pin] \
            [format %.2f $slack] [expr {[llength $net] ? [get_full_name $net] : $name}] \
            {*}[context_of $name] [format %.2f [expr {min($setup, 1e6)}]]]
    }
    tsv_write $out/$tag.hold $rows
    dict set facts hold_misses [llength $rows]

    if {$corner eq "ss"} {
        set rows {}
        set ff_holds $out/flat_${mode}_ff.hold
        if {[file isfile $ff_holds]} {
            foreach row [tsv_read $ff_holds] {
                set pin [pin_named [lindex $row 1]]
                set setup [get_property $pin slack_max]
                if {![string is double -strict $setup]} {
                    set setup 1e6
                }
                lappend rows [list [lindex $row 1] [format %.2f [expr {min($setup, 1e6)}]]]
            }
        }
        tsv_write $out/$tag.setup $rows
    }

    set rows {}
    foreach {pin_name limit slew} [slew_misses] {
        set pin [pin_named $pin_name]
        set net [net_at $pin]
        set net_name [expr {[llength $net] ? [get_full_name $net] : $pin_name}]
        set kind [expr {$limit <= $clock_slew_ps ? "clock pin" : "data"}]
        lappend rows [list $kind $pin_name [format %.2f $slew] $net_name {*}[context_of $net_name]]
    }
    tsv_write $out/$tag.slew $rows
    dict set facts slew_pins [llength $rows]
    dict set facts hold_wns [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    dict set facts hold_tns [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    dict set facts netlists [list $top_netlist $lane_netlist]
    dict set facts parasitics [list $top_spef $lane_spef]
    set info {}
    dict for {key value} $facts {
        lappend info [list $key $value]
    }
    tsv_write $out/$tag.info $info
    puts [format "B0 flat %s %s: %d hold misses (worst %s ps), %d pins over" \
        $mode $corner [dict get $facts hold_misses] [dict get $facts hold_wns] [llength $rows]]
    exit 0
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set item    b0/summary
set modes   {func shift}
set corners {ss ff}
set report  {}

proc say {text} {
    lappend ::report $text
    puts $text
}

proc session_rows {tag suffix} {
    set path $::out/$tag.$suffix
    require_file $path "session output"
    tsv_read $path
}

proc facts_of {tag} {
    set facts [dict create]
    foreach row [session_rows $tag info] {
        dict set facts [lindex $row 0] [lindex $row 1]
    }
    foreach key {hold_misses hold_wns slew_pins derate_early derate_late} {
        if {![dict exists $facts $key]} {
            stop "no $key in $::out/$tag.info"
        }
    }
    return $facts
}

proc ceiling {value} {
    expr {int(ceil($value - 1e-9))}
}

# Expected neighbours moved aside to seat one cell at a local density
proc displaced {density} {
    set density [expr {min(0.95, max(0.0, $density))}]
    expr {$density / (1.0 - $density)}
}

proc add_to {name key value} {
    upvar 1 $name table
    if {![info exists table($key)]} {
        set table($key) 0
    }
    set table($key) [expr {$table($key) + $value}]
}

# Delay cells
set hold_cells [setting B0_HOLD_CELLS "BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL"]
foreach corner $corners {
    foreach row [session_rows cells_$corner tsv] {
        lassign $row cell rise fall area
        set delay($cell,$corner,min) [expr {min($rise, $fall)}]
        set delay($cell,$corner,max) [expr {max($rise, $fall)}]
        set cell_area($cell) $area
    }
}
foreach cell $hold_cells {
    foreach corner $corners {
        if {![info exists delay($cell,$corner,min)]} {
            stop "no $corner delay of hold cell $cell"
        }
    }
}
set facts [facts_of lane_func_ff]
set derate_early [dict get $facts derate_early]
set derate_late  [dict get $facts derate_late]

say "B0 load on [dict get $facts database] and the top's [dict get [facts_of top_func_ff] database]"
say [format "Hold uncertainty %s ps (A0: %s), data transition %s ps, clock pins %s ps, derates %s and %s" \
    $hold_ps [lindex [dict get $facts a0_hold] 1] $slew_ps $clock_slew_ps $derate_early $derate_late]
say ""
say "Delay cells, ps at 1 fF of wire (early derate at FF, late at SS):"
say [format "  %-22s %10s %10s %10s" cell "FF hold" "SS hold" "SS setup"]
foreach row [session_rows cells_ff tsv] {
    set cell [lindex $row 0]
    say [format "  %-22s %10.1f %10.1f %10.1f" $cell [expr {$derate_early * $delay($cell,ff,min)}] \
        [expr {$derate_early * $delay($cell,ss,min)}] [expr {$derate_late * $delay($cell,ss,max)}]]
}

# Repeater reach: slew at the load against routed length, fitted by least
# squares to a + b*L + c*L^2 and solved for the limit
set samples {}
foreach level {lane top} {
    foreach row [session_rows ${level}_func_ss reach] {
        lappend samples $row
    }
}
proc fit_reach {points limit} {
    if {[llength $points] < 8} {
        return {}
    }
    set sums [lrepeat 5 0.0]
    set moments [lrepeat 3 0.0]
    foreach point $points {
        lassign $point x y
        for {set k 0} {$k < 5} {incr k} {
            lset sums $k [expr {[lindex $sums $k] + pow($x, $k)}]
        }
        for {set k 0} {$k < 3} {incr k} {
            lset moments $k [expr {[lindex $moments $k] + $y * pow($x, $k)}]
        }
    }

    # Normal equations, by elimination
    set rows {}
    for {set i 0} {$i < 3} {incr i} {
        lappend rows [list [lindex $sums $i] [lindex $sums [expr {$i + 1}]] [lindex $sums [expr {$i + 2}]] \
            [lindex $moments $i]]
    }
    for {set i 0} {$i < 3} {incr i} {
        set pivot [lindex $rows $i $i]
        if {abs($pivot) < 1e-12} {
            return {}
        }
        for {set j 0} {$j < 3} {incr j} {
            if {$j == $i} {
                continue
            }
            set factor [expr {[lindex $rows $j $i] / $pivot}]
            for {set k 0} {$k < 4} {incr k} {
                lset rows $j $k [expr {[lindex $rows $j $k] - $factor * [lindex $rows $i $k]}]
            }
        }
    }
    set a [expr {[lindex $rows 0 3] / [lindex $rows 0 0]}]
    set b [expr {[lindex $rows 1 3] / [lindex $rows 1 1]}]
    set c [expr {[lindex $rows 2 3] / [lindex $rows 2 2]}]

    # Smallest positive length at which the fit reaches the limit
    set reach {}
    if {abs($c) < 1e-12} {
        if {$b > 0} {
            set reach [expr {($limit - $a) / $b}]
        }
    } else {
        set root [expr {$b * $b - 4 * $c * ($a - $limit)}]
        if {$root >= 0} {
            foreach x [list [expr {(-$b + sqrt($root)) / (2 * $c)}] [expr {(-$b - sqrt($root)) / (2 * $c)}]] {
                if {$x > 0 && ($reach eq "" || $x < $reach)} {
                    set reach $x
                }
            }
        }
    }
    if {$reach eq ""} {
        return {}
    }
    list $reach $a $b $c
}
say ""
say "Repeater reach at SS on M3 to M5, from single-load nets of the design's own extraction:"
say [format "  %-8s %8s %12s %10s" buffer samples "longest um" "reach um"]
set reach 0.0
set reach_buffer ""
foreach family {BUFx4f BUFx6f BUFx8} {
    set points {}
    set longest 0.0
    foreach row $samples {
        if {[lindex $row 0] eq $family} {
            lappend points [lrange $row 1 2]
            set longest [expr {max($longest, [lindex $row 1])}]
        }
    }
    set fit [fit_reach $points $slew_ps]
    if {![llength $fit]} {
        say [format "  %-8s %8d %12.1f %10s" $family [llength $points] $longest "not fitted"]
        continue
    }
    say [format "  %-8s %8d %12.1f %10.1f" $family [llength $points] $longest [lindex $fit 0]]
    if {[lindex $fit 0] > $reach} {
        set reach [lindex $fit 0]
        set reach_buffer $family
    }
}
if {$reach <= 0} {
    stop "no buffer's reach could be fitted"
}

# ----------------------------------------------------------------------------
# Class tables
# ----------------------------------------------------------------------------

proc class_table {tag flat} {
    set holds [session_rows $tag hold]
    set slews [session_rows $tag slew]
    array set endpoints {}
    array set worst {}
    array set deficit {}
    foreach row $holds {
        set class [lindex $row 0]
        set slack [lindex $row 3]
        add_to endpoints $class 1
        add_to deficit $class [expr {-$slack}]
        set worst($class) [expr {[info exists worst($class)] ? min($worst($class), $slack) : $slack}]
    }
    array set nets {}
    array set pins {}
    array set slew {}
    foreach row $slews {
        if {$flat} {
            lassign $row class pin value net context
            set class [expr {$context eq "top" ? "top $class" : "lane $class"}]
            add_to pins $class 1
            set key($class,$net) 1
        } else {
            lassign $row class net count value
            add_to pins $class $count
            add_to nets $class 1
        }
        set slew($class) [expr {[info exists slew($class)] ? max($slew($class), $value) : $value}]
    }
    if {$flat} {
        foreach name [array names key] {
            add_to nets [lindex [split $name ,] 0] 1
        }
    }
    say [format "  %-24s %9s %10s %13s" "hold class" endpoints "worst ps" "deficit ps"]
    foreach class [lsort [array names endpoints]] {
        say [format "  %-24s %9d %10.2f %13.2f" $class $endpoints($class) $worst($class) $deficit($class)]
    }
    if {![array size endpoints]} {
        say [format "  %-24s %9d" none 0]
    }
    say [format "  %-24s %9s %10s %13s" "transition class" nets pins "worst ps"]
    foreach class [lsort [array names pins]] {
        say [format "  %-24s %9d %10d %13.2f" $class $nets($class) $pins($class) $slew($class)]
    }
    if {![array size pins]} {
        say [format "  %-24s %9d" none 0]
    }
}

foreach level {lane top flat} {
    foreach mode $modes {
        foreach corner $corners {
            set tag ${level}_${mode}_$corner
            set facts [facts_of $tag]
            say ""
            say [format "%s, %s, %s: hold WNS %s ps, TNS %s ps, %s drivers unannotated" \
                $level $mode [string toupper $corner] [dict get $facts hold_wns] [dict get $facts hold_tns] \
                [dict get $facts unannotated]]
            class_table $tag [expr {$level eq "flat"}]
        }
    }
}

# ----------------------------------------------------------------------------
# Placements
# ----------------------------------------------------------------------------

# Lane-internal misses in each of the eight placements, by the master's
# names, against the lane timed alone
array set alone {}
foreach mode $modes {
    foreach corner $corners {
        foreach row [session_rows lane_${mode}_$corner hold] {
            set alone(hold,[lindex $row 1]) 1
        }
        foreach row [session_rows lane_${mode}_$corner slew] {
            set alone(net,[lindex $row 1]) 1
        }
    }
}
array set placements {}
array set instance_holds {}
array set instance_slews {}
set contexts {}
foreach mode $modes {
    foreach corner $corners {
        foreach row [session_rows flat_${mode}_$corner hold] {
            lassign $row class name start slack net context master
            if {$context eq "top" || ![string match "lane: *" $class]} {
                continue
            }
            if {$context ni $contexts} {
                lappend contexts $context
            }
            add_to instance_holds $context,$mode,$corner 1
            set placements(hold,$master,$context) 1
        }
        foreach row [session_rows flat_${mode}_$corner slew] {
            lassign $row class pin value net context master
            if {$context eq "top"} {
                continue
            }
            if {$context ni $contexts} {
                lappend contexts $context
            }
            add_to instance_slews $context,$mode,$corner 1
            set placements(net,$master,$context) 1
        }
    }
}
say ""
say "Lane-internal misses in each placement (hold endpoints / pins over):"
set header [format "  %-22s" placement]
foreach mode $modes {
    foreach corner $corners {
        append header [format " %14s" "$mode [string toupper $corner]"]
    }
}
say $header
foreach context [lsort -dictionary $contexts] {
    set line [format "  %-22s" $context]
    foreach mode $modes {
        foreach corner $corners {
            set holds [expr {[info exists instance_holds($context,$mode,$corner)] ? $instance_holds($context,$mode,$corner) : 0}]
            set slews [expr {[info exists instance_slews($context,$mode,$corner)] ? $instance_slews($context,$mode,$corner) : 0}]
            append line [format " %14s" "$holds / $slews"]
        }
    }
    say $line
}
array set seen {}
foreach name [array names placements] {
    lassign [split $name ,] kind master context
    add_to seen $kind,$master 1
}
set partial(hold) 0
set partial(net) 0
set flat_only(hold) 0
set flat_only(net) 0
foreach name [array names seen] {
    set kind [lindex [split $name ,] 0]
    if {$seen($name) < 8} {
        incr partial($kind)
    }
    if {![info exists alone($name)]} {
        incr flat_only($kind)
    }
}
say [format "  Hold endpoints missing in some placements only: %d; in flat timing only: %d" $partial(hold) $flat_only(hold)]
say [format "  Nets over in some placements only: %d; in flat timing only: %d" $partial(net) $flat_only(net)]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Each hold endpoint takes the fewest delay cells that cover its deficit at
# FF and at SS within its setup slack at SS. Endpoints on one net share the
# chain of the least of them.
proc hold_fix {deficit_ff deficit_ss room} {
    foreach cell $::hold_cells {
        set count [expr {max([ceiling [expr {$deficit_ff / ($::derate_early * $::delay($cell,ff,min))}]], \
                             [ceiling [expr {$deficit_ss / ($::derate_early * $::delay($cell,ss,min))}]], 1)}]
        set cost [expr {$count * $::derate_late * $::delay($cell,ss,max)}]
        if {$cost <= $room} {
            return [list $cell $count 1]
        }
    }
    set cell [lindex $::hold_cells 0]
    list $cell [expr {max([ceiling [expr {$deficit_ff / ($::derate_early * $::delay($cell,ff,min))}]], 1)}] 0
}

set failed 0
set passed 0
proc verdict {ok name text} {
    if {$ok} {
        incr ::passed
        say "PASS b0/$name: $text"
    } else {
        incr ::failed
        say "FAIL b0/$name: $text"
    }
}

say ""
say "Estimate for each level:"
foreach level {lane top} {
    set facts [facts_of ${level}_func_ss]
    set cells [dict get $facts cells]
    array unset ends
    array unset room
    set densities {}

    # Hold endpoints of the level alone, and for the lane those that flat
    # timing finds inside any placement
    foreach mode $modes {
        foreach corner $corners {
            foreach row [session_rows ${level}_${mode}_$corner hold] {
                lassign $row class name start slack net x y density setup
                lappend densities $density
                set key $name
                if {![info exists ends($key)]} {
                    set ends($key) [list $class $net 0.0 0.0 $density]
                }
                lassign $ends($key) class net ff ss density
                if {$corner eq "ff"} {
                    set ff [expr {max($ff, -$slack)}]
                } else {
                    set ss [expr {max($ss, -$slack)}]
                    set room($key) [expr {[info exists room($key)] ? min($room($key), $setup) : $setup}]
                }
                set ends($key) [list $class $net $ff $ss $density]
            }
            if {$corner eq "ss"} {
                foreach row [session_rows ${level}_${mode}_ss setup] {
                    lassign $row name setup
                    set room($name) [expr {[info exists room($name)] ? min($room($name), $setup) : $setup}]
                }
            }
        }
    }
    set mean_density 0.7
    if {[llength $densities]} {
        set mean_density [expr {[tcl::mathop::+ {*}$densities] / [llength $densities]}]
    }
    # Flat timing adds the lane-internal endpoints to the lane, by the
    # master's names, and the paths across the lane boundary to the top,
    # where their fix is made. Its port paths are left to the top's own
    # sessions, because the port budgets there count from a mean arrival
    # that takes in the lanes' registers too.
    foreach mode $modes {
        array unset flat_room
        foreach row [session_rows flat_${mode}_ss setup] {
            set flat_room([lindex $row 0]) [lindex $row 1]
        }
        foreach corner $corners {
            foreach row [session_rows flat_${mode}_$corner hold] {
                lassign $row class name start slack net context master setup
                if {$level eq "lane" && $context ne "top" && [string match "lane: *" $class]} {
                    set key $master
                    set class [string range $class 6 end]
                    set net [string range $net [string length $context/] end]
                } elseif {$level eq "top" && $class in {"lane to top" "top to lane" "lane to lane"}} {
                    set key $name
                } else {
                    continue
                }
                if {![info exists ends($key)]} {
                    set ends($key) [list $class $net 0.0 0.0 $mean_density]
                }
                lassign $ends($key) class net ff ss density
                if {$corner eq "ff"} {
                    set ff [expr {max($ff, -$slack)}]
                    if {![info exists flat_room($name)]} {
                        stop "no setup slack at SS for $name"
                    }
                    set setup $flat_room($name)
                } else {
                    set ss [expr {max($ss, -$slack)}]
                }
                set room($key) [expr {[info exists room($key)] ? min($room($key), $setup) : $setup}]
                set ends($key) [list $class $net $ff $ss $density]
            }
        }
    }

    array unset by_net
    array unset class_cells
    array unset class_moved
    set blocked 0
    set blocked_names {}
    set hold_added 0
    set hold_area_added 0.0
    foreach key [array names ends] {
        lassign $ends($key) class net ff ss density
        if {![info exists room($key)]} {
            stop "no setup slack at SS for hold endpoint $key"
        }
        lassign [hold_fix $ff $ss $room($key)] cell count fits
        if {!$fits} {
            incr blocked
            lappend blocked_names [format "%s (%.1f ps at FF, %.1f ps at SS, setup %.1f ps)" $key $ff $ss $room($key)]
        }
        lappend by_net($net) [list $class $cell $count $density]
    }
    foreach net [array names by_net] {
        set counts [lmap fix $by_net($net) {lindex $fix 2}]
        set shared [tcl::mathfunc::min {*}$counts]
        set first 1
        foreach fix $by_net($net) {
            lassign $fix class cell count density
            set own [expr {$first ? $count : $count - $shared}]
            set first 0
            add_to class_cells "hold: $class" $own
            add_to class_moved "hold: $class" [expr {$own * [displaced $density]}]
            incr hold_added $own
            set hold_area_added [expr {$hold_area_added + $own * $cell_area($cell)}]
        }
    }

    # Nets over the limit: repeaters by routed length, else one cell at the
    # driver, a larger size or, where the driver can't grow, a buffer
    array unset nets
    foreach mode $modes {
        foreach corner $corners {
            foreach row [session_rows ${level}_${mode}_$corner slew] {
                lassign $row class net count worst span route driver master x y density
                if {![info exists nets($net)] || [lindex $nets($net) 1] < $worst} {
                    set nets($net) [list $class $worst $route $master $density]
                }
            }
        }
    }
    foreach mode $modes {
        foreach corner $corners {
            foreach row [session_rows flat_${mode}_$corner slew] {
                lassign $row class pin value net context master
                if {($level eq "lane") == ($context eq "top")} {
                    continue
                }
                if {![info exists nets($master)]} {
                    set nets($master) [list "flat only" $value 0 unknown $mean_density]
                }
            }
        }
    }
    set frozen 0
    set resized 0
    set repeaters 0
    foreach net [array names nets] {
        lassign $nets($net) class worst route master density
        if {$class eq "clock pin"} {
            incr frozen
            continue
        }
        if {$route >= $reach} {
            set count [expr {max(1, [ceiling [expr {$route / $reach}]] - 1)}]
            incr repeaters $count
        } elseif {[regexp {^(port|rdc_lane|fake|BUFx16f|BUFx24|unknown)} $master]} {
            set count 1
            incr repeaters
        } else {
            set count 1
            incr resized
        }
        add_to class_cells "transition: $class" $count
        add_to class_moved "transition: $class" [expr {$count * [displaced $density]}]
    }

    set moved 0.0
    set touched 0
    say ""
    say [format "%s: %d standard cells (no fill, tap, decap or macro), allowance %.0f at %s%%" \
        $level $cells [expr {$cells * $share_pct / 100.0}] $share_pct]
    say [format "  %-28s %8s %10s" class cells displaced]
    foreach class [lsort [array names class_cells]] {
        say [format "  %-28s %8d %10.0f" $class $class_cells($class) $class_moved($class)]
        incr touched $class_cells($class)
        set moved [expr {$moved + $class_moved($class)}]
    }
    set total [expr {$touched + round($moved)}]
    say [format "  %-28s %8d %10.0f" total $touched $moved]
    say [format "  %d hold buffers, %d repeaters or split buffers, %d resized drivers, %d endpoints without setup room, %d clock nets over %s ps" \
        $hold_added $repeaters $resized $blocked $frozen $clock_slew_ps]

    set share [expr {100.0 * $total / $cells}]
    verdict [expr {$share <= $share_pct}] $level/load \
        [format "%d cells touched (%d added or resized, %.0f displaced), %.2f%% of %d (at most %s%%)" \
            $total $touched $moved $share $cells $share_pct]
    set area  [dict get $facts cell_area]
    set hold_area [expr {[dict get $facts hold_area] + $hold_area_added}]
    set share [expr {100.0 * $hold_area / ($area + $hold_area_added)}]
    verdict [expr {$share < $hold_area_pct}] $level/hold_area \
        [format "hold buffers %.1f um2 after the ECO, %.2f%% of cell area (under %s%%)" $hold_area $share $hold_area_pct]
    foreach name [lrange [lsort $blocked_names] 0 9] {
        say "  without setup room: $name"
    }
    verdict [expr {$blocked == 0}] $level/setup_room "$blocked hold endpoints without setup room at SS for their delay cells"
    verdict [expr {$frozen == 0}] $level/clock "$frozen clock nets over $clock_slew_ps ps, on the frozen tree"
}

set path $out/summary.txt
set file [open $path w]
puts $file [join $report "\n"]
close $file
puts "b0_load: $passed passed, $failed failed, summary in $path"
exit [expr {$failed > 0}]
