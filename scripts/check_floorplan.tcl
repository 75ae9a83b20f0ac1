# ============================================================================
# check_floorplan.tcl : floorplan and scan rules of a placed database
# ============================================================================

# ----------------------------------------------------------------------------
# Rules by level
# ----------------------------------------------------------------------------

# Pin sides: the first pattern that matches a port gives its edge, and every
# pattern must match some port. Macro rules name the edge that the signal
# pins face, or the orientation.
set rules(lane) {
    utilization_pct   52.0
    utilization_band  2.0
    signal_layer      M6
    supply_layer      M6
    pin_sides {
        beat_ref*            north
        beat_img*            south
        cand_*               south
        halo_gain_west_in*   west
        halo_gain_east_out*  east
        halo_*_in*           east
        halo_*_out*          west
    }
    macros {
        fakeram_256x64       {count 1 faces west keepout 1.0}
        fakeregfile_64x64    {count 3 faces east keepout 1.0}
    }
    chains        {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core}
    chain_length  2000
    lane_chains   0
}

set rules(top) {
    signal_layer      M7
    supply_layer      M9
    channel_um        10.0
    pin_sides {
        ref_*                north
        img_*                south
        clk_*                south
        cand_*               east
        axi_*                east
        rst_*                east
        {scan_in\[[0-7]\]}    east
        {scan_out\[[0-7]\]}   east
        scan_en              east
        scan_mode            east
        scan_*               south
    }
    macros {
        rdc_lane             {count 8 orient R0 keepout 1.0}
    }
    chains {
        0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core
        6 clk_axi  7 clk_axi
    }
    chain_length  2000
    lane_chains   6
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set passed 0
set failed 0

proc result {ok item text} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $item: $text"
    } else {
        incr failed
        puts "FAIL $item: $text"
    }
}

proc finish {} {
    global passed failed level
    puts "check_floorplan $level: $passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

proc microns {dbu} {
    global block
    return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc box_of {object} {
    return [corners [$object getBBox]]
}

proc is_macro {inst} {
    return [[$inst getMaster] isBlock]
}

proc is_scan_flop {master} {
    return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm CLK] ne "NULL"}]
}

proc is_flop {master} {
    return [regexp {^(DFF|SDF)} [$master getName]]
}

proc is_repeater {master} {
    return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

set level [expr {[info exists ::env(FLOORPLAN_LEVEL)] ? $::env(FLOORPLAN_LEVEL) : ""}]
set path  [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : ""}]

if {![info exists rules($level)]} {
    puts "FAIL run: FLOORPLAN_LEVEL must be lane or top, not '$level'"
    exit 1
}
if {![file isfile $path]} {
    puts "FAIL run: no database at '$path'"
    exit 1
}
if {[catch {read_db $path} message]} {
    puts "FAIL run: $path can't be read: $message"
    exit 1
}

set rule  $rules($level)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [corners [$block getDieArea]]
set core  [corners [$block getCoreArea]]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    if {[is_macro $inst]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set unplaced [llength [lsearch -all -inline -not [lmap inst [$block getInsts] {$inst isPlaced}] 1]]
result [expr {$unplaced == 0}] placed "$unplaced instances are not placed"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# The core is sized for the netlist, the taps and the macros. Buffers that
# repair inserts (source TIMING) grow it later and are reported apart.
if {[dict exists $rule utilization_pct]} {
    set area   0.0
    set repair 0.0
    foreach inst [concat $macros $cells] {
        set master [$inst getMaster]
        if {[$master isFiller]} {
            continue
        }
        set size [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$inst getSourceType] eq "TIMING"} {
            set repair [expr {$repair + $size}]
        } else {
            set area [expr {$area + $size}]
        }
    }
    set core_area [expr {double([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
    set utilization [expr {100.0 * $area / $core_area}]
    set placed      [expr {100.0 * ($area + $repair) / $core_area}]
    set target [dict get $rule utilization_pct]
    set band   [dict get $rule utilization_band]
    result [expr {abs($utilization - $target) <= $band}] utilization \
        [format "%.1f%% of the core before repair (%.1f%% within %.1f points), %.1f%% with repair buffers" \
            $utilization $target $band $placed]
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc side_of {box} {
    global die
    lassign $die left bottom right top
    lassign $box x0 y0 x1 y1
    set found {}
    if {$x0 <= $left}   { lappend found west }
    if {$x1 >= $right}  { lappend found east }
    if {$y0 <= $bottom} { lappend found south }
    if {$y1 >= $top}    { lappend found north }
    return $found
}

proc overhang {box} {
    global die
    lassign $die left bottom right top
    lassign $box x0 y0 x1 y1
    return [expr {max(0, $left - $x0, $bottom - $y0, $x1 - $right, $y1 - $top)}]
}

set pin_sides [dict get $rule pin_sides]
set matched [dict create]
set wrong {}
set loose {}
set outside {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [corners $box]
        }
    }
    if {![llength $boxes]} {
        lappend loose $name
        continue
    }
    set beyond [tcl::mathfunc::max {*}[lmap box $boxes {overhang $box}]]
    if {$beyond > 0} {
        lappend outside [format "%s %.3f um" $name [microns $beyond]]
    }
    set sides [side_of [lindex $boxes 0]]
    if {![llength $sides]} {
        lappend loose $name
        continue
    }
    foreach {pattern side} $pin_sides {
        if {[string match $pattern $name]} {
            dict lappend matched $pattern $name
            if {$side ni $sides} {
                lappend wrong "$name on [join $sides /], not $side"
            }
            break
        }
    }
}
result [expr {![llength $loose]}] pins/edge "[llength $loose] ports are off the die edge [lrange $loose 0 4]"
result [expr {![llength $outside]}] pins/die "[llength $outside] ports reach outside the die [lrange $outside 0 3]"
result [expr {![llength $wrong]}] pins/side "[llength $wrong] ports on the wrong edge [lrange $wrong 0 4]"
set unused [lmap {pattern side} $pin_sides {expr {[dict exists $matched $pattern] ? [continue] : $pattern}}]
result [expr {![llength $unused]}] pins/rules "[llength $unused] pin rules match no port $unused"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc facing {inst} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
    }
    lassign [box_of $inst] x0 y0 x1 y1
    if {!$count} {
        return none
    }
    return [expr {$sum / $count < ($x0 + $x1) / 2.0 ? "west" : "east"}]
}

foreach {name want} [dict get $rule macros] {
    set found [lsearch -all -inline -exact [lmap inst $macros {[$inst getMaster] getName}] $name]
    set count [dict get $want count]
    result [expr {[llength $found] == $count}] macros/$name/count "[llength $found] placed, $count expected"

    set bad {}
    set crowded {}
    set keepout [expr {round([dict get $want keepout] * [$block getDbUnitsPerMicron])}]
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne $name} {
            continue
        }
        if {[dict exists $want orient] && [$inst getOrient] ne [dict get $want orient]} {
            lappend bad "[$inst getName] [$inst getOrient]"
        }
        if {[dict exists $want faces] && [facing $inst] ne [dict get $want faces]} {
            lappend bad "[$inst getName] faces [facing $inst]"
        }
        lassign [box_of $inst] x0 y0 x1 y1
        set zone [list [expr {$x0 - $keepout}] [expr {$y0 - $keepout}] [expr {$x1 + $keepout}] [expr {$y1 + $keepout}]]
        foreach cell $cells {
            if {[overlaps $zone [box_of $cell]]} {
                lappend crowded "[$cell getName] at [$inst getName]"
            }
        }
    }
    set wanted [expr {[dict exists $want orient] ? "orientation [dict get $want orient]" : "pins facing [dict get $want faces]"}]
    result [expr {![llength $bad]}] macros/$name/orientation "[llength $bad] without $wanted [lrange $bad 0 3]"
    result [expr {![llength $crowded]}] macros/$name/keepout \
        "[llength $crowded] cells within [dict get $want keepout] um [lrange $crowded 0 3]"
}

# ----------------------------------------------------------------------------
# Channels between lanes
# ----------------------------------------------------------------------------

set lanes [lsort -integer -index 1 [lmap inst $macros {
    expr {[[$inst getMaster] getName] eq "rdc_lane" ? [list $inst [lindex [box_of $inst] 0]] : [continue]}
}]]
set lanes [lmap pair $lanes {lindex $pair 0}]

if {[dict exists $rule channel_um]} {
    set widest 0.0
    set rows {}
    for {set k 1} {$k < [llength $lanes]} {incr k} {
        set west [box_of [lindex $lanes [expr {$k - 1}]]]
        set east [box_of [lindex $lanes $k]]
        set widest [expr {max($widest, [microns [expr {[lindex $east 0] - [lindex $west 2]}]])}]
        if {[lindex $east 1] != [lindex [box_of [lindex $lanes 0]] 1]} {
            lappend rows [[lindex $lanes $k] getName]
        }
    }
    result [expr {[llength $lanes] > 1 && $widest <= [dict get $rule channel_um]}] channels \
        [format "widest channel %.2f um (at most %.1f)" $widest [dict get $rule channel_um]]
    result [expr {![llength $rows]}] lanes/row "[llength $rows] lanes out of the row of lane 0 $rows"

    # Both clocks enter between lanes 3 and 4.
    if {[llength $lanes] == 8} {
        set low  [lindex [box_of [lindex $lanes 3]] 0]
        set high [lindex [box_of [lindex $lanes 4]] 2]
        set off {}
        foreach name {clk_core clk_axi} {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
                lappend off $name
                continue
            }
            set box [corners [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]]
            if {[lindex $box 0] < $low || [lindex $box 2] > $high} {
                lappend off $name
            }
        }
        result [expr {![llength $off]}] pins/clocks "[llength $off] clock ports outside lanes 3 and 4 $off"
    }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

proc level_of {name} {
    global tech
    set layer [$tech findLayer $name]
    return [$layer getRoutingLevel]
}

set signal_level [level_of [dict get $rule signal_layer]]
set supply_level [level_of [dict get $rule supply_layer]]

set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $signal_level}]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
                lappend high "[$bterm getName] on [$layer getName]"
            }
        }
    }
}
result [expr {![llength $high]}] layers/pins "[llength $high] ports above their top layer [lrange $high 0 3]"

set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
                lappend high "[$net getName] on [$layer getName]"
            }
        }
    }
}
set high [lsort -unique $high]
result [expr {![llength $high]}] layers/supply "[llength $high] supply wires above [dict get $rule supply_layer] [lrange $high 0 3]"

set routing [$block getMaxRoutingLayer]
result [expr {$routing > 0 && $routing <= $signal_level}] layers/signal \
    "the database routes signals up to level $routing ([dict get $rule signal_layer] is $signal_level)"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The scan loads of a net, through repeaters: flops by their SI pin, lanes by
# their scan_in pins and the block's scan_out ports.
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {[is_scan_flop $master] && $pin eq "SI"} {
            lappend loads [list flop $inst]
        } elseif {[$master isBlock] && [string match scan_in* $pin]} {
            lappend loads [list lane $inst $pin]
        } elseif {[is_repeater $master] && [output_net $inst] ne "NULL"} {
            lappend loads {*}[scan_loads [output_net $inst]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend loads [list port [$bterm getName]]
        }
    }
    return $loads
}

# The clock port that reaches a register, through repeaters and clock gates.
proc clock_root {net} {
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return none
        }
        set master [$driver getMaster]
        if {[regexp {^ICG} [$master getName]]} {
            set net [input_net $driver CLK]
        } elseif {[is_repeater $master]} {
            set net [input_net $driver A]
        } else {
            return [$driver getName]
        }
    }
    return none
}

set chained [dict create]
set lane_seen {}

proc follow_chain {index} {
    global block chained lane_seen
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return [list 0 {} "no net on scan_in\[$index\]"]
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set lanes {}
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            return [list $length $clocks "[llength $loads] scan loads after $length flops" $lanes]
        }
        lassign [lindex $loads 0] kind what pin
        if {$kind eq "port"} {
            if {$what ne "scan_out\[$index\]"} {
                return [list $length $clocks "ends on $what" $lanes]
            }
            return [list $length $clocks "" $lanes]
        }
        if {$kind eq "lane"} {
            lappend lanes [list $what $pin]
            lappend lane_seen [list $what $pin]
            set out [string map {scan_in scan_out} $pin]
            set net [input_net $what $out]
            if {$net eq "NULL"} {
                return [list $length $clocks "[$what getName]/$out is open" $lanes]
            }
            continue
        }
        if {[dict exists $chained [$what getName]]} {
            return [list $length $clocks "[$what getName] is met twice" $lanes]
        }
        dict set chained [$what getName] $index
        incr length
        dict set clocks [clock_root [input_net $what CLK]] 1
        set net [output_net $what]
        if {$net eq "NULL"} {
            return [list $length $clocks "[$what getName] drives nothing" $lanes]
        }
    }
}

set own_chains  [dict get $rule chains]
set lane_chains [dict get $rule lane_chains]
set longest 0
set broken  {}
set domains {}
foreach {index clock} $own_chains {
    lassign [follow_chain $index] length clocks problem
    set longest [expr {max($longest, $length)}]
    if {$problem ne ""} {
        lappend broken "chain $index: $problem"
    } elseif {[dict keys $clocks] ne [list $clock]} {
        lappend domains "chain $index clocked by [dict keys $clocks], not $clock"
    }
}
result [expr {![llength $broken]}] scan/chains \
    "[expr {[llength $own_chains] / 2 - [llength $broken]}] of [expr {[llength $own_chains] / 2}] chains run from scan_in to scan_out [lrange $broken 0 2]"
result [expr {$longest <= [dict get $rule chain_length]}] scan/length \
    "longest chain $longest flops (at most [dict get $rule chain_length])"
result [expr {![llength $domains]}] scan/domain "[llength $domains] chains mix or miss their clock [lrange $domains 0 2]"

# Chain i of lane k is on port 8 + 6k + i, through that lane's own scan pins.
if {$lane_chains} {
    set first [expr {[llength $own_chains] / 2}]
    set crossed {}
    foreach inst $lanes {
        set k [lsearch -exact $lanes $inst]
        for {set i 0} {$i < $lane_chains} {incr i} {
            set index [expr {$first + $lane_chains * $k + $i}]
            lassign [follow_chain $index] length clocks problem through
            set want [list [list $inst "scan_in\[$i\]"]]
            if {$problem ne "" || $length != 0 || $through ne $want} {
                lappend crossed "port $index: [expr {$problem ne "" ? $problem : "not through [$inst getName]/scan_in\[$i\] alone"}]"
            }
        }
    }
    result [expr {[llength $lanes] && ![llength $crossed]}] scan/lanes \
        "[llength $crossed] lane chains miss their lane pins [lrange $crossed 0 2]"
}

set loose {}
foreach inst $cells {
    if {[is_flop [$inst getMaster]] && ![dict exists $chained [$inst getName]]} {
        lappend loose [$inst getName]
    }
}
result [expr {![llength $loose]}] scan/coverage "[llength $loose] flops on no chain [lrange $loose 0 3]"

finish
