# ============================================================================
# handoff_sdc.tcl : stand-alone SDC files of one revision, by corner
# ============================================================================

source [file dirname [info script]]/check_sdc_sources.tcl

if {[llength $argv] < 4} {
    puts stderr "usage: handoff_sdc.tcl REFERENCES OUTPUT REVISION FILE..."
    exit 2
}
set files      [lassign $argv references output revision]
set helper     [expr {[info exists env(HANDOFF_SDC_HELPER)] ? $env(HANDOFF_SDC_HELPER) : "/opt/signoff/sdc.tcl"}]
set unresolved {at_mean_arrival|mean_clock_arrival|clock_arrival::|clock_tree_built|SIGNOFF_}

proc stop {text} {
    puts "FAIL sdc/write: $text"
    exit 1
}

# ----------------------------------------------------------------------------
# References
# ----------------------------------------------------------------------------

# reference(CORNER,FILE,CLOCK) lists the registers that the mode files
# reaching FILE count that clock from
set corners {}
set tables [lsort [glob -nocomplain -directory $references *.txt]]
if {![llength $tables]} {
    stop "no references in $references"
}
foreach table $tables {
    if {![regexp {_(ss|tt|ff)\.txt$} $table -> corner]} {
        stop "$table is named for no corner"
    }
    set channel [open $table]
    set rows [split [string trim [read $channel]] "\n"]
    close $channel

    lassign [split [lindex $rows 0] "\t"] kind sdc
    if {$kind ne "sdc" || ![file isfile $sdc]} {
        stop "$table does not begin with the SDC file it was read from"
    }
    set reached [list [file normalize $sdc]]
    foreach call [sdc_sources::trace $sdc [file dirname [file normalize $sdc]]] {
        lappend reached [lindex $call 1]
    }
    foreach row [lrange $rows 1 end] {
        lassign [split $row "\t"] kind clock pin
        if {$kind ne "reference"} {
            continue
        }
        foreach file [lsort -unique $reached] {
            lappend reference($corner,$file,$clock) $pin
        }
    }
    if {$corner ni $corners} {
        lappend corners $corner
    }
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

# The file as it stands, without the sign-off installation's sdc.tcl, each
# at_mean_arrival given as the register of that corner, and the clocks
# propagated without the flow's variable
proc resolve {text corner file} {
    global reference helper revision
    set lines {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*source\s+(\S+)\s*$} $line -> target] &&
            [file normalize $target] eq [file normalize $helper]} {
            continue
        }
        if {[regexp {^(\s*)set\s+(\w+)(\s+)\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent name space clock]} {
            set key $corner,[file normalize $file],$clock
            if {![info exists reference($key)]} {
                stop "$file takes $clock from at_mean_arrival, and no mode file that reaches it has a reference at $corner"
            }
            set pins [lsort -unique $reference($key)]
            if {[llength $pins] != 1} {
                stop "$file counts $clock from [llength $pins] registers at $corner, one a mode: $pins"
            }
            lappend lines "${indent}# Register nearest the mean $clock arrival of $revision at [string toupper $corner]"
            lappend lines "${indent}set $name$space\[list -clock $clock -reference_pin \[get_pins {[lindex $pins 0]}\]\]"
            continue
        }
        lappend lines $line
    }
    set text [join $lines "\n"]

    # The flow propagates the clocks only once its tree is built.
    set built {(?:#[^\n]*clock_tree_built[^\n]*\n)?if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*(set_propagated_clock [^\n]*)\n\}}
    regsub $built $text "# The clocks of the routed block are propagated.\n\\1" text
    return $text
}

foreach corner $corners {
    file mkdir $output/$corner
    foreach file $files {
        set channel [open $file]
        set text [read $channel]
        close $channel

        set text [resolve $text $corner $file]
        set number 0
        foreach line [split $text "\n"] {
            incr number
            if {![regexp {^\s*#} $line] && ([regexp $unresolved $line] || [string first $helper $line] >= 0)} {
                stop "$file line $number still needs the sign-off installation: [string trim $line]"
            }
        }

        # The note goes below the file's banner
        set lines [split $text "\n"]
        set note "# Written by the hand-off from $file for $revision at [string toupper $corner]."
        if {[string match "# ====*" [lindex $lines 2]]} {
            set lines [linsert $lines 3 "" $note]
        } else {
            set lines [linsert $lines 0 $note ""]
        }

        set channel [open $output/$corner/[file tail $file] w]
        puts -nonewline $channel [join $lines "\n"]
        close $channel
    }
    puts "PASS sdc/write: [llength $files] files in $output/$corner"
}
