# ============================================================================
# flat_timing.tcl : top and eight lanes timed flat in sta
# ============================================================================

proc setting {name {default ""}} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set mode     [setting FLAT_MODE func]
set corner   [setting FLAT_CORNER ss]
set top_out  [setting FLAT_TOP_OUT]
set lane_out [setting FLAT_LANE_OUT]
set reports  [setting FLAT_REPORTS build/checks/flat]
set hold_ps  [setting FLAT_HOLD_UNCERTAINTY]
set root     [file dirname [file dirname [file normalize [info script]]]]
set lib_dir  [setting FLOW_HOME]/platforms/asap7/lib/NLDM
set item     flat/$mode/$corner

proc stop {text} {
    puts "FAIL $::item: $text"
    exit 1
}

if {$mode ni {func shift}} {
    stop "FLAT_MODE must be func or shift, not '$mode'"
}
if {$corner ni {ss ff}} {
    stop "FLAT_CORNER must be ss or ff, not '$corner'"
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Parasitics are named after the kit's corner, in either case
proc spef_of {out} {
    foreach name [list [string toupper $::corner] $::corner] {
        if {[file isfile $out/parasitics/$name.spef]} {
            return $out/parasitics/$name.spef
        }
    }
    stop "no file $out/parasitics/[string toupper $::corner].spef"
}

foreach {name out} [list top $top_out lane $lane_out] {
    if {$out eq "" || ![file isdirectory $out]} {
        stop "no sign-off output folder for the $name at '$out'"
    }
    if {![file isfile $out/layout/final.v]} {
        stop "no file $out/layout/final.v"
    }
}
set top_spef  [spef_of $top_out]
set lane_spef [spef_of $lane_out]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The SRAMs have a typical view only, which stands in at both corners
set kit_corner [string toupper $corner]
set libs {}
foreach flavour {RVT LVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_AO_${flavour}_${kit_corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${kit_corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${flavour}_${kit_corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${kit_corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavour}_${kit_corner}_nldm_220123.lib
}
lappend libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_64x64.lib
foreach lib $libs {
    if {[catch {read_liberty $lib} message]} {
        stop "$lib can't be read: $message"
    }
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

# The linker makes a black box of a cell it has no view of and goes on, so
# every cell type of both netlists must have a view or a module of its own.
set modules {}
set types {}
foreach netlist [list $lane_out/layout/final.v $top_out/layout/final.v] {
    set file [open $netlist]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*module\s+(\S+)} $line -> name]} {
            lappend modules [string trimright $name "(;"]
        } elseif {[regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(} $line -> type]} {
            dict set types $type 1
        }
    }
    close $file
}
set missing {}
foreach type [dict keys $types] {
    if {$type ni $modules && ![llength [get_lib_cells -quiet */$type]]} {
        lappend missing $type
    }
}
if {[llength $missing]} {
    stop "no view of [llength $missing] cell types: [lrange [lsort $missing] 0 4]"
}

if {[catch {
    read_verilog $lane_out/layout/final.v
    read_verilog $top_out/layout/final.v
    link_design rdc_top
} message]} {
    stop "the netlists don't link: $message"
}

set lanes [get_cells -quiet -filter "ref_name == rdc_lane" *]
if {[llength $lanes] != 8} {
    stop "[llength $lanes] instances of rdc_lane in the top, not 8"
}

if {[catch {
    read_spef $top_spef
    foreach lane $lanes {
        read_spef -path [get_full_name $lane] $lane_spef
    }
} message]} {
    stop "the parasitics can't be read: $message"
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

file mkdir $reports
set prefix $reports/${mode}_$corner

# The tree builder's dummy loads, the SRAMs' unused read bits and a few
# gates whose output net has no load reach no other pin, so there is nothing
# to annotate on them and they are not counted.
report_parasitic_annotation -report_unannotated > $prefix.annotation
set file [open $prefix.annotation]
set lines [split [read $file] "\n"]
close $file

proc reaches_load {pin} {
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                $edges finish
                return 1
            }
        }
        $edges finish
    }
    return 0
}

# A partially annotated driver is followed by its unannotated loads, each
# indented one step further.
set summary [dict create]
set kind ""
set missing {}
set open 0
foreach line $lines {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        dict set summary $kind $count
        continue
    }
    if {[string trim $line] eq "" || [string match "  *" $line]} {
        continue
    }
    if {$kind eq "" || ![regexp {^ (\S+)$} $line -> name]} {
        stop "unparsed line in $prefix.annotation: '$line'"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        stop "$prefix.annotation names a pin that is not in the design: '$name'"
    }
    if {$kind eq "unannotated" && ![reaches_load $pin]} {
        incr open
    } else {
        lappend missing $name
    }
}
if {[dict size $summary] != 2} {
    stop "no annotation summary in $prefix.annotation"
}
set listed [expr {[llength $missing] + $open}]
if {$listed != [tcl::mathop::+ {*}[dict values $summary]]} {
    stop "$prefix.annotation lists $listed drivers, not the [join [dict values $summary] { and }] of its summary"
}
set file [open $prefix.unannotated w]
puts -nonewline $file [join $missing "\n"]
close $file
puts [format "ANNOTATION %s %s missing %d open %d first %s" \
    $mode $corner [llength $missing] $open [expr {[llength $missing] ? [lindex $missing 0] : "none"}]]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival of the top's own
# registers, as in sign-off, where the lanes are macros (at_mean_arrival).
# The clock is cut at every lane's clock input while the SDC is read, so
# that the mean leaves the lanes' registers out.
set lane_clocks {}
foreach lane $lanes {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $lane]/clk_core]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            lappend lane_clocks $pin
        }
    }
}
if {![llength $lane_clocks]} {
    stop "no clock input found inside the lanes"
}

# The lanes' SRAM derates come from the lane's own file, which the top's SDC
# does not read.
set ::clock_tree_built 1
set_disable_timing $lane_clocks
if {[catch {
    read_sdc $root/constraints/rdc_top_$mode.sdc
    foreach clock {clk_core clk_axi} {
        puts [format "note: %s port budgets count from %.1f ps, the mean of the top's registers" \
            $clock [mean_clock_arrival $clock]]
    }
} message]} {
    stop "the constraints can't be read: $message"
}
unset_disable_timing $lane_clocks
if {[catch {source $root/constraints/rdc_lane_macros.sdc} message]} {
    stop "the constraints can't be read: $message"
}
if {$hold_ps ne ""} {
    set_clock_uncertainty -hold $hold_ps [all_clocks]
    puts "note: hold uncertainty $hold_ps ps"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -digits 1 -fields {slew capacitance input_pin} > $prefix.setup
report_checks -path_delay min -group_path_count 10 -digits 1 -fields {slew capacitance input_pin} > $prefix.hold

set figures {}
foreach {name check} {setup max hold min} {
    lappend figures ${name}_wns [sta::time_sta_ui [sta::worst_slack_cmd $check]]
    lappend figures ${name}_tns [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
}
foreach {name value} $figures {
    if {![string is double -strict $value]} {
        stop "unreadable $name '$value'"
    }
}
puts [format "FLAT %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" \
    $mode $corner {*}[dict values $figures]]
