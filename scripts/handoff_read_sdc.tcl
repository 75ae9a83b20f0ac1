# ============================================================================
# handoff_read_sdc.tcl : one delivered SDC read in sta on its netlist
# ============================================================================

proc setting {name {default ""}} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set netlist [setting READ_NETLIST]
set design  [setting READ_DESIGN]
set corner  [setting READ_CORNER ss]
set views   [setting READ_VIEWS]
set sdc     [setting READ_SDC]
set compare [setting READ_COMPARE]
set written [setting READ_WRITTEN]
set lib_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
set item    sdc/read/[file tail [file dirname $sdc]]/[file tail $sdc]

proc stop {text} {
    puts "FAIL $::item: $text"
    exit 1
}

if {$corner ni {ss tt ff}} {
    stop "READ_CORNER must be ss, tt or ff, not '$corner'"
}
foreach file [list $netlist $sdc {*}$views] {
    if {![file isfile $file]} {
        stop "no file $file"
    }
}

# ----------------------------------------------------------------------------
# Netlist and views
# ----------------------------------------------------------------------------

# The kit's warning 1212 is about an output timing group in a cell we never
# use.
sta::suppress_msg 1212
set kit_corner [string toupper $corner]
set libs {}
foreach flavour {RVT LVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_AO_${flavour}_${kit_corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${kit_corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${flavour}_${kit_corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${kit_corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavour}_${kit_corner}_nldm_220123.lib
}
lappend libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_64x64.lib {*}$views
foreach lib $libs {
    if {[catch {read_liberty $lib} message]} {
        stop "$lib can't be read: $message"
    }
}
if {[catch {read_verilog $netlist; link_design $design} message]} {
    stop "$netlist doesn't link: $message"
}

# ----------------------------------------------------------------------------
# SDC
# ----------------------------------------------------------------------------

# Read from an empty folder, so that a path taken from the working folder
# finds nothing
set scratch [file normalize [file dirname $written]]/read_[pid]
file mkdir $scratch
set sdc [file normalize $sdc]
set home [pwd]
cd $scratch

sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set said [sta::redirect_string_end]
cd $home
file delete -force $scratch

set unknown {}
set others  {}
foreach line [split [string trim $said] "\n"] {
    if {[regexp {not found} $line]} {
        lappend unknown [string trim $line]
    } elseif {[regexp {^(Warning|Error)} $line]} {
        lappend others [string trim $line]
    }
}
if {$failed} {
    stop "read_sdc fails: $message"
}
if {[llength $unknown]} {
    stop "[llength $unknown] unknown objects, first: [lindex $unknown 0]"
}
if {[llength $others]} {
    stop "[llength $others] warnings, first: [lindex $others 0]"
}

# ----------------------------------------------------------------------------
# Constraints against sign-off's
# ----------------------------------------------------------------------------

write_sdc -no_timestamp -digits 6 $written

# Where the constraints that the sign-off SDC gave on the database are
# named, both are compared as sorted lines without comments and
# current_design
proc constraint_lines {file} {
    set channel [open $file]
    set lines {}
    foreach line [split [string map [list "\\\n" " "] [read $channel]] "\n"] {
        if {[string trim $line] eq "" || [string match "#*" $line] || [string match "current_design *" $line]} {
            continue
        }
        lappend lines $line
    }
    close $channel
    return [lsort $lines]
}

if {$compare ne ""} {
    if {![file isfile $compare]} {
        stop "no file $compare"
    }
    set here  [constraint_lines $written]
    set there [constraint_lines $compare]
    set only_here  {}
    set only_there {}
    foreach line $here {
        if {[lsearch -exact -sorted $there $line] < 0} {
            lappend only_here $line
        }
    }
    foreach line $there {
        if {[lsearch -exact -sorted $here $line] < 0} {
            lappend only_there $line
        }
    }
    if {[llength $only_here] || [llength $only_there] || [llength $here] != [llength $there]} {
        puts "only in $written:"
        puts [join [lrange $only_here 0 9] "\n"]
        puts "only in $compare:"
        puts [join [lrange $only_there 0 9] "\n"]
        stop "the constraints differ from sign-off's ($compare): [llength $only_here] lines only here, [llength $only_there] only there, [llength $here] against [llength $there] lines"
    }
    puts "PASS $item: [llength $here] constraints, as in $compare"
} else {
    puts "PASS $item: read with no warning"
}
