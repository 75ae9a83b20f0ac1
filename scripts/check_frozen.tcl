# ============================================================================
# check_frozen.tcl : B0 power grid and macros against A0
# ============================================================================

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
    puts "check_frozen $level: $passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

proc setting {name {default ""}} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

set level [setting FROZEN_LEVEL]
set start [setting FROZEN_START]
set final [setting FROZEN_FINAL]

foreach {name path} [list start $start final $final] {
    if {$path eq "" || ![file isfile $path]} {
        result 0 run "no $name database at '$path'"
        finish
    }
}

proc load_block {path} {
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        result 0 run "$path can't be read: $message"
        finish
    }
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        result 0 run "$path holds no block"
        finish
    }
    return [$chip getBlock]
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Every shape of every special net: net, layer or via, and box
proc grid_shapes {block} {
    set shapes {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set what "via [$via getName]"
                } else {
                    set what "wire [[$box getTechLayer] getName]"
                }
                lappend shapes "[$net getName] $what [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    return [lsort $shapes]
}

# Each macro instance: master, place and orientation
proc macro_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend places "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
    }
    return [lsort $places]
}

# Lines of one list missing from the other, first of each shown
proc compare {item what before after} {
    set missing {}
    set extra {}
    set count [dict create]
    foreach line $before {
        dict incr count $line 1
    }
    foreach line $after {
        dict incr count $line -1
    }
    dict for {line left} $count {
        if {$left > 0} {
            lappend missing $line
        } elseif {$left < 0} {
            lappend extra $line
        }
    }
    if {![llength $before]} {
        result 0 $item "the start database has no $what"
    } elseif {![llength $missing] && ![llength $extra]} {
        result 1 $item "[llength $before] $what unchanged"
    } else {
        set text "[llength $missing] of [llength $before] $what changed or gone, [llength $extra] new"
        if {[llength $missing]} {
            append text ", first gone: [lindex $missing 0]"
        }
        if {[llength $extra]} {
            append text ", first new: [lindex $extra 0]"
        }
        result 0 $item $text
    }
}

set start_block [load_block $start]
set final_block [load_block $final]
puts "note: $final against $start"

compare grid "power grid shapes" [grid_shapes $start_block] [grid_shapes $final_block]
compare macros "macro places" [macro_places $start_block] [macro_places $final_block]

finish
