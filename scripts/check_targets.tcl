# ============================================================================
# check_targets.tcl : targets that the sign-off command leaves out
# ============================================================================

package require json

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Estimates and planned sizes are the specification's, section 10. The hold
# buffer limit belongs to the B0 ECO, so A0 only reports the share.
set targets {
    utilization_pct    52.0
    utilization_band   2.0
    channel_um         10.0
    clock_slew_ps      60.0
    slvt_pct           35.0
    hold_area_pct      8.0
    disturbed_pct      4.0
    ir_level_pct       1.5
    ir_total_pct       3.0
}
set sizes(lane) {estimate 26000 planned 47233}
set sizes(top)  {estimate 14000 planned 27945}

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
    puts "check_targets $level: $passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

proc setting {name {default ""}} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc target {name} {
    dict get $::targets $name
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set level    [setting TARGETS_LEVEL]
set build    [setting TARGETS_BUILD build]
set stage    [setting TARGETS_STAGE 3_place]
set revision [setting TARGETS_REVISION A0]
set spef_dir [setting TARGETS_SPEF]
# The mode's SDC: func judges every target, shift the clock transition alone
set mode     [setting TARGETS_MODE func]
set ir_lane  [setting TARGETS_IR_LANE build/signoff/rdc_lane/report.json]
set ir_top   [setting TARGETS_IR_TOP build/signoff/rdc_top/report.json]
set root     [file dirname [file dirname [file normalize [info script]]]]

if {$level ni {lane top}} {
    result 0 run "TARGETS_LEVEL must be lane or top, not '$level'"
    finish
}
if {$revision ni {A0 B0}} {
    result 0 run "TARGETS_REVISION must be A0 or B0, not '$revision'"
    finish
}
if {$mode ni {func shift}} {
    result 0 run "TARGETS_MODE must be func or shift, not '$mode'"
    finish
}
# B0 has build folders of its own and is judged against A0's database.
set design  rdc_$level
set suffix  [expr {$revision eq "B0" ? "_b0" : ""}]
set db_path $build/$design$suffix/$stage.odb
set a0_path $build/$design/$stage.odb
foreach path [list $db_path $a0_path] {
    if {![file isfile $path]} {
        result 0 run "no database at '$path'"
        finish
    }
}

# The flow's own setup gives the views of ss, tt and ff
set ::env(DESIGN_NAME) $design
set ::env(BUILD_DIR)   $build/$design$suffix
set ::env(FLOW_SDC)    $root/constraints/${design}${suffix}_${mode}.sdc
set ::env(CORNERS)     "ss tt ff"
set ::env(LANE_DIR)    $build/rdc_lane$suffix
# The top reads the lane's hand-off views, those written from its final stage.
set ::env(LANE_VIEW)   rdc_lane
set ::env(THREADS)     [setting THREADS 4]
if {$level eq "top"} {
    foreach corner {ss tt ff} {
        if {![file isfile $::env(LANE_DIR)/rdc_lane_$corner.lib]} {
            result 0 run "no lane view at '$::env(LANE_DIR)/rdc_lane_$corner.lib'"
            finish
        }
    }
}
if {[catch {
    source $root/flow/$design/setup.tcl
    # The top's final ECO swaps cells to the kit's RVT twins
    # (flow/rdc_top/eco.tcl), so their views are read as well.
    if {$level eq "top"} {
        read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
        foreach corner $corners {
            set kit_corner [string toupper $corner]
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_RVT_${kit_corner}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_220122.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_RVT_${kit_corner}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_RVT_${kit_corner}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${kit_corner}_nldm_220123.lib
        }
    }
    read_db $db_path
    read_sdc $flow_sdc
    set_parasitics
} message]} {
    result 0 run "the $stage database can't be loaded: $message"
    finish
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set seen_masters [dict create]

# A cell with signal pins that no Liberty view times would read as no delay
# and no slew, so the run fails on it.
set untimed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $seen_masters $name]} {
        continue
    }
    dict set seen_masters $name 1
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set signal 1
        }
    }
    if {$signal && ![llength [get_lib_cells -quiet */$name]]} {
        lappend untimed $name
    }
}
if {[llength $untimed]} {
    result 0 run "[llength $untimed] cell types have no timing view, such as [lindex $untimed 0]"
    finish
}
puts "note: $design $stage, revision $revision, $mode mode"

proc area_of {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Standard cells as the stage figures count them: no macro, tap, filler or
# decap
proc is_counted {master} {
    expr {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"
          && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# ----------------------------------------------------------------------------
# Clock transition
# ----------------------------------------------------------------------------

# Every pin of a clock net, from the clock ports through buffers, inverters
# and clock gates: each load, and each output pin that drives such a net,
# since the SDC's clock-path limit holds at every pin of the path. A
# register file's clock pins read their slew on its library's 20% to 80%
# thresholds, three quarters of what its SRAM clock buffer's output reads on
# the cells' 10% to 90%, so the pins alone hide a miss at that output.
proc clock_loads {} {
    set loads {}
    set nets {}
    foreach name {clk_core clk_axi} {
        set bterm [$::block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    set seen [dict create]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                continue
            }
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $loads
}

set_propagated_clock [all_clocks]
if {$spef_dir ne ""} {
    foreach corner {ss tt ff} {
        set spef ""
        foreach name [list [string toupper $corner] $corner] {
            if {[file isfile $spef_dir/$name.spef]} {
                set spef $spef_dir/$name.spef
            }
        }
        if {![file isfile $spef]} {
            result 0 clock/parasitics "no file $spef_dir/[string toupper $corner].spef"
            finish
        }
        read_spef -corner $corner $spef
    }
    set source "extracted parasitics"
} else {
    estimate_parasitics -placement
    set source "parasitics estimated from placement"
}

# Items of the shift mode are named clock/transition/shift/CORNER
set clock_item [expr {$mode eq "func" ? "clock/transition" : "clock/transition/shift"}]
set loads [clock_loads]
if {![llength $loads]} {
    result 0 $clock_item "no clock load found from clk_core"
    finish
}
foreach corner {ss tt ff} {
    set scenes [list [sta::find_scene $corner]]
    set worst 0.0
    set where ""
    set over  0
    set unfound {}
    foreach name $loads {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            lappend unfound $name
            continue
        }
        set pin_worst 0.0
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set slew [$vertex slew_scenes_string $edge $scenes max 0 2]
                if {![string is double -strict $slew]} {
                    result 0 $clock_item/$corner "unreadable slew '$slew' at $name"
                    finish
                }
                set pin_worst [expr {max($pin_worst, $slew)}]
            }
        }
        if {$pin_worst > [target clock_slew_ps]} {
            incr over
        }
        if {$pin_worst > $worst} {
            set worst $pin_worst
            set where $name
        }
    }
    # A pin that the timer does not find is not judged, so the item fails.
    if {[llength $unfound]} {
        result 0 $clock_item/$corner [format "%d of %d clock pins not found by the timer, such as %s" \
            [llength $unfound] [llength $loads] [lindex $unfound 0]]
        continue
    }
    result [expr {$worst <= [target clock_slew_ps]}] $clock_item/$corner \
        [format "worst %.1f ps at %s, %d of %d clock pins over %.0f ps (%s)" \
            $worst $where $over [llength $loads] [target clock_slew_ps] $source]
}

if {$mode eq "shift"} {
    puts "note: shift mode: clock transition alone; the other targets do not depend on the mode and are judged in func mode"
    finish
}

# ----------------------------------------------------------------------------
# Cells, Vt mix and hold buffers
# ----------------------------------------------------------------------------

set cells      0
set slvt       0
set cell_area  0.0
set hold_area  0.0
set holds      0
set hold_names [setting TARGETS_HOLD_PATTERN hold*]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_counted $master]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [area_of $master]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    # Repair names its buffers in the scope of the net it splits.
    if {[string match $hold_names [lindex [split [$inst getName] /] end]]
        && [regexp {^(BUF|HB)} [$master getName]]} {
        incr holds
        set hold_area [expr {$hold_area + [area_of $master]}]
    }
}
if {!$cells} {
    result 0 cells "no standard cell in the database"
    finish
}

set share [expr {100.0 * $slvt / $cells}]
result [expr {$share <= [target slvt_pct]}] vt/slvt \
    [format "%.1f%% of %d cells are SLVT (at most %.0f%%)" $share $cells [target slvt_pct]]

set share [expr {100.0 * $hold_area / $cell_area}]
set text  [format "%d buffers named %s, %.1f um2, %.2f%% of %.1f um2 of cells" \
    $holds $hold_names $hold_area $share $cell_area]
if {$revision eq "B0"} {
    result [expr {$share < [target hold_area_pct]}] hold/area "$text (under [target hold_area_pct]% in B0)"
} else {
    puts "INFO hold/area: $text (the [target hold_area_pct]% limit applies to B0)"
}

# ----------------------------------------------------------------------------
# Disturbance
# ----------------------------------------------------------------------------

# Standard cells added, resized (a threshold swap too), moved or removed
# since A0
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_counted $master]} {
            dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $places
}

if {$revision eq "B0"} {
    set a0_db [odb::dbDatabase_create]
    if {[catch {odb::read_db $a0_db $a0_path} message]} {
        result 0 disturbance "the A0 database can't be read: $message"
    } else {
        set before [cell_places [[$a0_db getChip] getBlock]]
        set after  [cell_places $block]
        set count [dict create added 0 resized 0 moved 0 removed 0]
        dict for {name place} $after {
            if {![dict exists $before $name]} {
                dict incr count added
            } elseif {[lindex [dict get $before $name] 0] ne [lindex $place 0]} {
                dict incr count resized
            } elseif {[dict get $before $name] ne $place} {
                dict incr count moved
            }
        }
        dict for {name place} $before {
            if {![dict exists $after $name]} {
                dict incr count removed
            }
        }
        set disturbed [tcl::mathop::+ {*}[dict values $count]]
        set limit [expr {[target disturbed_pct] / 100.0 * [dict size $before]}]
        result [expr {[dict size $before] > 0 && $disturbed <= $limit}] disturbance \
            [format "%d of %d standard cells (%d added, %d resized, %d moved, %d removed), at most %.0f (%.0f%%)" \
                $disturbed [dict size $before] [dict get $count added] [dict get $count resized] \
                [dict get $count moved] [dict get $count removed] $limit [target disturbed_pct]]
    }
}

dict with sizes($level) {
    puts [format "INFO cells: %d at %s, %.2f times the estimate of %d and %.2f times the planned %d" \
        $cells $stage [expr {double($cells) / $estimate}] $estimate [expr {double($cells) / $planned}] $planned]
}

# ----------------------------------------------------------------------------
# Utilization and channels
# ----------------------------------------------------------------------------

# As in the floorplan check: the core is sized for the netlist, taps and
# macros, and buffers that repair inserts (source TIMING) are reported apart.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$level eq "lane"} {
    set area   0.0
    set repair 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
            continue
        }
        if {[$inst getSourceType] eq "TIMING"} {
            set repair [expr {$repair + [area_of $master]}]
        } else {
            set area [expr {$area + [area_of $master]}]
        }
    }
    set utilization [expr {100.0 * $area / $core_area}]
    result [expr {abs($utilization - [target utilization_pct]) <= [target utilization_band]}] utilization \
        [format "%.1f%% of the core before repair (%.1f%% within %.1f points), %.1f%% with repair buffers" \
            $utilization [target utilization_pct] [target utilization_band] \
            [expr {100.0 * ($area + $repair) / $core_area}]]
} else {
    set lanes [lsort -integer -index 1 [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq "rdc_lane" ? [list $inst [lindex [box_of $inst] 0]] : [continue]}
    }]]
    set widest 0.0
    for {set k 1} {$k < [llength $lanes]} {incr k} {
        set west [box_of [lindex $lanes [expr {$k - 1}] 0]]
        set east [box_of [lindex $lanes $k 0]]
        set widest [expr {max($widest, double([lindex $east 0] - [lindex $west 2]) / $dbu)}]
    }
    result [expr {[llength $lanes] == 8 && $widest <= [target channel_um]}] channels \
        [format "%d lanes, widest channel %.2f um (at most %.1f)" [llength $lanes] $widest [target channel_um]]
}

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------

# The 3% budget is shared: 1.5% to each level, whose drops add
proc ir_figure {path name} {
    if {![file isfile $path]} {
        return [list "" "no sign-off report at '$path'"]
    }
    set file [open $path]
    set text [read $file]
    close $file
    if {[catch {json::json2dict $text} report]} {
        return [list "" "$path can't be read"]
    }
    if {![dict exists $report name] || [dict get $report name] ne $name} {
        return [list "" "$path is not a report of $name"]
    }
    foreach keys {{figures ir_drop_pct} {checks ir figures ir_drop_pct}} {
        if {[dict exists $report {*}$keys] && [string is double -strict [dict get $report {*}$keys]]} {
            return [list [dict get $report {*}$keys] ""]
        }
    }
    return [list "" "$path holds no ir_drop_pct"]
}

lassign [ir_figure $ir_lane rdc_lane$suffix] lane_drop problem
if {$level eq "lane"} {
    result [expr {$problem eq "" && $lane_drop <= [target ir_level_pct]}] ir/lane \
        [expr {$problem ne "" ? $problem : [format "%.2f%% (at most %.1f%%)" $lane_drop [target ir_level_pct]]}]
} else {
    lassign [ir_figure $ir_top rdc_top$suffix] top_drop top_problem
    result [expr {$top_problem eq "" && $top_drop <= [target ir_level_pct]}] ir/top \
        [expr {$top_problem ne "" ? $top_problem : [format "%.2f%% (at most %.1f%%)" $top_drop [target ir_level_pct]]}]
    set ok [expr {$problem eq "" && $top_problem eq ""}]
    result [expr {$ok && $lane_drop + $top_drop <= [target ir_total_pct]}] ir/total \
        [expr {$ok ? [format "%.2f%% lane and %.2f%% top, %.2f%% together (at most %.1f%%)" \
            $lane_drop $top_drop [expr {$lane_drop + $top_drop}] [target ir_total_pct]] : "[string trim "$problem $top_problem"]"}]
}

finish
