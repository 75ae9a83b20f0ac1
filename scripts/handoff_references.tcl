# ============================================================================
# handoff_references.tcl : port budget references of one mode and corner
# ============================================================================

proc setting {name {default ""}} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc stop {text} {
    puts "FAIL references: $text"
    exit 1
}

set level   [setting HANDOFF_LEVEL]
set corner  [setting HANDOFF_CORNER]
set mode    [setting HANDOFF_MODE]
set sdc     [setting HANDOFF_SDC]
set out     [setting HANDOFF_DIR]
set signoff [setting HANDOFF_SIGNOFF]
set lib_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM

if {$level ni {rdc_lane rdc_top} || $corner ni {ss tt ff} || $mode ni {func shift}} {
    stop "HANDOFF_LEVEL, HANDOFF_CORNER and HANDOFF_MODE must name a level, corner and mode, not '$level $corner $mode'"
}
set name    ${level}_${mode}_$corner
set reports $out/logs/references
file mkdir $reports
set_thread_count [setting THREADS 1]

# ----------------------------------------------------------------------------
# Views and database
# ----------------------------------------------------------------------------

# The SRAMs have a typical view only, which stands in at every corner
suppress_message STA 1212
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
if {$level eq "rdc_top"} {
    lappend libs $out/rdc_lane/rdc_lane_$corner.lib
}
foreach lib $libs {
    if {![file isfile $lib]} {
        stop "no view $lib"
    }
    read_liberty $lib
}

foreach file [list $out/$level/6_final.odb $out/$level/${level}_$corner.spef $sdc] {
    if {![file isfile $file]} {
        stop "no file $file"
    }
}
read_db $out/$level/6_final.odb
read_spef $out/$level/${level}_$corner.spef

# ----------------------------------------------------------------------------
# Sign-off SDC
# ----------------------------------------------------------------------------

# Read as sign-off reads it, after the parasitics and with the tree taken as
# built, so that at_mean_arrival picks its register in the same way
set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
    stop "$sdc can't be read: $message"
}
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
write_sdc -no_timestamp -digits 6 $reports/$name.sdc

# Each clock's reference register, as the constraints read back give it
set references [dict create]
set file [open $reports/$name.sdc]
foreach line [split [read $file] "\n"] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} \
            $line -> direction clock pin]} {
        dict set references $clock $pin 1
    }
}
close $file
if {![dict size $references]} {
    stop "$sdc sets no port delay with a reference pin"
}

# ----------------------------------------------------------------------------
# References
# ----------------------------------------------------------------------------

set lines [list "sdc\t$sdc"]
dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
        stop "$clock counts from [dict size $pins] reference pins: [dict keys $pins]"
    }
    set pin    [lindex [dict keys $pins] 0]
    set object [get_pins $pin]
    set early  [get_property $object arrival_min_rise]
    set late   [get_property $object arrival_max_rise]
    set mean   [mean_clock_arrival $clock]
    dict set references $clock $pin
    lappend lines "reference\t$clock\t$pin"
    lappend lines [format "pin_arrival\t%s\t%.2f\t%.2f" $clock $early $late]
    lappend lines [format "mean_arrival\t%s\t%.2f" $clock $mean]

    # The SDC's driver on the clock pin, as the arrival at the first loads of
    # the pin's net
    foreach source [get_property [get_clocks $clock] sources] {
        set net   [get_nets -quiet [get_full_name $source]]
        set loads [expr {[llength $net] ? [get_pins -quiet -of_objects $net -filter "direction == input"] : {}}]
        if {[llength $loads]} {
            set first [tcl::mathfunc::min {*}[lmap load $loads {get_property $load arrival_min_rise}]]
            set last  [tcl::mathfunc::min {*}[lmap load $loads {get_property $load arrival_max_rise}]]
            lappend lines [format "port_arrival\t%s\t%.2f\t%.2f" $clock $first $last]
        }
    }
    puts [format "REFERENCE %s %s %s %s %s early %.1f late %.1f mean %.1f ps" \
            $level $mode $corner $clock $pin $early $late $mean]
}

# ----------------------------------------------------------------------------
# Sign-off's own choice
# ----------------------------------------------------------------------------

# The sign-off run of this layout records the register that at_mean_arrival
# took in each of its sessions, and the references must be the same.
set table $signoff/timing/$mode/$kit_corner/sta.tsv
if {![file isfile $table]} {
    stop "no sign-off timing table $table"
}
set chosen [dict create]
set file [open $table]
foreach line [split [read $file] "\n"] {
    if {[regexp {^nearest\t([^,\t]+),(\S+)$} $line -> clock pin]} {
        dict set chosen $clock $pin
    }
}
close $file

dict for {clock pin} $references {
    if {![dict exists $chosen $clock]} {
        stop "the sign-off table $table names no reference of $clock"
    }
    if {[dict get $chosen $clock] ne $pin} {
        stop "$clock counts from $pin here and from [dict get $chosen $clock] in sign-off's $table"
    }
}

set file [open $reports/$name.txt w]
puts $file [join $lines "\n"]
close $file
