# ============================================================================
# handoff_clocks.tcl : clock arrivals and skew room of one hand-off
# ============================================================================

package require json

if {[llength $argv] != 3} {
    puts stderr "usage: handoff_clocks.tcl HANDOFF LANE_SIGNOFF TOP_SIGNOFF"
    exit 2
}
lassign $argv out lane_signoff top_signoff
set corners {ss tt ff}

proc fail {text} {
    puts stderr "handoff clocks: $text"
    exit 1
}

proc contents {file} {
    if {![file isfile $file]} {
        fail "$file is missing"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc number {value} {
    expr {$value eq "" ? "-" : [format %.1f $value]}
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Views sessions: mean early and late arrival without input drivers, and the
# worst slack between the two clocks
foreach corner $corners {
    foreach line [split [contents $out/rdc_top/rdc_top_$corner.clocks] "\n"] {
        set fields [regexp -inline -all {\S+} $line]
        if {[llength $fields] == 4 && [string is integer [lindex $fields 1]]} {
            set views($corner,[lindex $fields 0]) [lrange $fields 1 end]
        } elseif {[llength $fields] == 2 && [string is double [lindex $fields 1]]} {
            set slack($corner,[lindex $fields 0]) [lindex $fields 1]
        }
    }
    foreach point {clk_core_registers clk_axi_registers clk_core_lane_pins} {
        if {![info exists views($corner,$point)]} {
            fail "no row $point in $out/rdc_top/rdc_top_$corner.clocks"
        }
    }
}
set lane_views [string trim [contents $out/rdc_lane/rdc_lane.insertion]]

# Reference sessions: the register each budget counts from and the mean
# register arrival, both with the sign-off SDC's drivers
foreach level {rdc_lane rdc_top} {
    foreach mode {func shift} {
        foreach corner $corners {
            set table $out/logs/references/${level}_${mode}_$corner.txt
            foreach line [split [contents $table] "\n"] {
                set fields [split $line "\t"]
                switch -- [lindex $fields 0] {
                    reference    { set reference($level,$mode,$corner,[lindex $fields 1]) [lindex $fields 2] }
                    pin_arrival  { set pin($level,$mode,$corner,[lindex $fields 1]) [lrange $fields 2 3] }
                    mean_arrival { set mean($level,$mode,$corner,[lindex $fields 1]) [lindex $fields 2] }
                    port_arrival { set port($level,$mode,$corner,[lindex $fields 1]) [lrange $fields 2 3] }
                }
            }
        }
    }
}

# Sign-off runs: the mean arrival figures and the clocks check's items
foreach {level folder} [list rdc_lane $lane_signoff rdc_top $top_signoff] {
    set report($level) [json::json2dict [contents $folder/report.json]]
    if {![dict exists $report($level) figures] || ![dict exists $report($level) checks clocks items]} {
        fail "$folder/report.json holds no figures or no clocks check"
    }
}

proc signoff_mean {level clock corner} {
    set name clock_arrival_${clock}_func_[string toupper $corner]_ns
    if {![dict exists $::report($level) figures $name]} {
        fail "the sign-off run of $level has no figure $name"
    }
    expr {[dict get $::report($level) figures $name] * 1000.0}
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "Mean register arrival from each clock pin (ps). Early, late and middle"
puts "come from the views sessions, without input drivers. The sign-off mean is"
puts "the middle of early and late at each register, with the SDC's drivers, as"
puts "the sign-off run gives it and as the reference session measures it."
puts ""
puts [format "%-9s %-19s %-6s %9s %8s %8s %8s %12s %12s" \
        level point corner registers early late middle signoff_mean handoff_mean]
foreach {point clock} {clk_core_registers clk_core clk_axi_registers clk_axi clk_core_lane_pins ""} {
    foreach corner $corners {
        lassign $views($corner,$point) count early late
        set middle [expr {($early + $late) / 2.0}]
        set signoff ""
        set handoff ""
        if {$clock ne ""} {
            set signoff [signoff_mean rdc_top $clock $corner]
            set handoff $mean(rdc_top,func,$corner,$clock)
        }
        puts [format "%-9s %-19s %-6s %9d %8.1f %8.1f %8.1f %12s %12s" rdc_top $point [string toupper $corner] \
                $count $early $late $middle [number $signoff] [number $handoff]]
    }
}
foreach corner $corners {
    set early ""
    set late  ""
    if {$corner eq "ss"} {
        set late $lane_views
    }
    puts [format "%-9s %-19s %-6s %9s %8s %8s %8s %12s %12s" rdc_lane clk_core_registers [string toupper $corner] \
            - [number $early] [number $late] - [number [signoff_mean rdc_lane clk_core $corner]] \
            [number $mean(rdc_lane,func,$corner,clk_core)]]
}
puts ""
puts "The lane's late figure at SS is its views' insertion (rdc_lane.insertion)."
puts ""

puts "Arrival at the first loads of each clock pin with the SDC's driver, in the"
puts "reference sessions (ps)"
puts ""
puts [format "%-9s %-9s %-6s %8s %8s" level clock corner early late]
foreach level {rdc_lane rdc_top} {
    foreach corner $corners {
        foreach key [lsort [array names port $level,func,$corner,*]] {
            lassign $port($key) early late
            puts [format "%-9s %-9s %-6s %8.1f %8.1f" $level [lindex [split $key ,] 3] [string toupper $corner] $early $late]
        }
    }
}
puts ""

puts "Registers that the port budgets count from, by mode and corner (ps)"
puts ""
puts [format "%-9s %-6s %-6s %-9s %-48s %8s %8s %8s" level mode corner clock register early late mean]
foreach level {rdc_lane rdc_top} {
    foreach mode {func shift} {
        foreach corner $corners {
            foreach key [lsort [array names reference $level,$mode,$corner,*]] {
                lassign $pin($key) early late
                puts [format "%-9s %-6s %-6s %-9s %-48s %8.1f %8.1f %8.1f" $level $mode [string toupper $corner] \
                        [lindex [split $key ,] 3] $reference($key) $early $late $mean($key)]
            }
        }
    }
}
puts ""

puts "Worst slack of the paths between the clocks, from the views sessions (ps)"
puts ""
puts [format "%-28s %8s %8s %8s" paths SS TT FF]
foreach paths {setup_clk_core_to_clk_axi setup_clk_axi_to_clk_core hold_clk_core_to_clk_axi hold_clk_axi_to_clk_core} {
    set row [format "%-28s" $paths]
    foreach corner $corners {
        if {![info exists slack($corner,$paths)]} {
            fail "no row $paths in $out/rdc_top/rdc_top_$corner.clocks"
        }
        append row [format " %8.1f" $slack($corner,$paths)]
    }
    puts $row
}
puts ""

puts "Port registers against the mean and clock transition, from the sign-off runs"
puts ""
foreach level {rdc_lane rdc_top} {
    set found 0
    foreach item [dict get $report($level) checks clocks items] {
        set name [dict get $item name]
        if {[regexp {^(port_skew|slew)/} $name]} {
            puts [format "%-9s %-28s %-5s %s" $level $name [dict get $item status] [dict get $item text]]
            incr found
        }
    }
    if {!$found} {
        fail "the clocks check of $level lists no port_skew or slew item"
    }
}
