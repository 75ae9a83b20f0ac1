# ============================================================================
# check_sdc_sources.tcl : files that a folder of SDC files sources
# ============================================================================

# ----------------------------------------------------------------------------
# Tracer
# ----------------------------------------------------------------------------

namespace eval sdc_sources {
    variable calls {}
}

# The file is read in a safe interpreter in which every timer command does
# nothing, so that variables, loops and computed paths give the targets that
# a timer would source. The result is {file target} for each source,
# read_sdc and include reached, a relative target taken from the folder of
# the file that names it. Targets outside root, and missing ones, are listed
# but not followed.
proc sdc_sources::trace {file root} {
    variable calls {}
    set reader [interp create -safe]
    $reader alias unknown sdc_sources::ignore
    $reader alias file sdc_sources::path
    foreach command {source read_sdc include} {
        $reader alias $command sdc_sources::follow $reader $root
    }
    catch {follow $reader $root $file}
    interp delete $reader
    return $calls
}

proc sdc_sources::ignore {args} {
    return ""
}

# A safe interpreter hides file, and paths need only its name commands
proc sdc_sources::path {command args} {
    if {$command ni {dirname join tail rootname extension split pathtype normalize}} {
        error "file $command is not followed"
    }
    file $command {*}$args
}

proc sdc_sources::follow {reader root args} {
    variable calls
    set target [lindex $args end]
    set caller [$reader eval {info script}]
    if {$caller ne "" && [file pathtype $target] eq "relative"} {
        set target [file join [file dirname $caller] $target]
    }
    set target [file normalize $target]
    if {$caller ne ""} {
        lappend calls [list $caller $target]
    }
    if {[inside $target $root] && [file isfile $target]} {
        catch {$reader invokehidden source $target}
    }
    return ""
}

proc sdc_sources::inside {path root} {
    set root [file normalize $root]
    string equal -length [expr {[string length $root] + 1}] $root/ $path
}

# Commands in the text that source a file, comments left out
proc sdc_sources::written {file} {
    set channel [open $file]
    set count 0
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*#} $line]} {
            continue
        }
        incr count [regexp -all {(?:^|[;\{\[])\s*(?:source|read_sdc|include)\s} $line]
    }
    close $channel
    return $count
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Every file of the folder is read once as the first file. A source that no
# read reaches, such as one behind a branch not taken, fails as unchecked.
proc sdc_sources::check {folder} {
    set folder [file normalize $folder]
    set files [lsort [glob -nocomplain -types f -directory $folder *]]
    if {![llength $files]} {
        puts "FAIL sdc/sources: no file in $folder"
        return 0
    }

    set faults {}
    set pairs [dict create]
    set most [dict create]
    foreach file $files {
        set calls [dict create]
        foreach call [trace $file $folder] {
            lassign $call caller target
            dict lappend calls $caller $target
            dict set pairs $call 1
            set name [file tail $caller]
            if {![inside $target $folder]} {
                lappend faults "$name sources $target, which lies outside the hand-off"
            } elseif {![file isfile $target]} {
                lappend faults "$name sources $target, which the hand-off lacks"
            }
        }
        dict for {caller targets} $calls {
            if {![dict exists $most $caller] || [llength $targets] > [dict get $most $caller]} {
                dict set most $caller [llength $targets]
            }
        }
    }

    foreach file $files {
        set written [written $file]
        set reached [expr {[dict exists $most $file] ? [dict get $most $file] : 0}]
        if {$reached < $written} {
            lappend faults "[file tail $file] holds $written source commands, and no read reaches more than $reached"
        }
    }

    foreach fault [lsort -unique $faults] {
        puts "FAIL sdc/sources: $fault"
    }
    if {[llength $faults]} {
        return 0
    }
    puts "PASS sdc/sources: [llength $files] files in $folder, [dict size $pairs] source commands, each file in the folder"
    return 1
}

# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

if {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]} {
    if {[llength $::argv] < 1} {
        puts stderr "usage: check_sdc_sources.tcl FOLDER..."
        exit 2
    }
    set status 0
    foreach folder $::argv {
        if {![sdc_sources::check $folder]} {
            set status 1
        }
    }
    exit $status
}
