# ============================================================================
# check_fourstate.tcl : four-state reset simulation of the RTL
# ============================================================================

proc setting {name {default ""}} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc stop {text} {
    puts "FAIL fourstate: $text"
    exit 1
}

proc read_file {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc write_file {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

set root  [file dirname [file dirname [file normalize [info script]]]]
set work  [file normalize [setting FOURSTATE_WORK build/checks/fourstate]]
set patch [setting FOURSTATE_PATCH]
set kit   [setting FLOW_HOME]/platforms/asap7

foreach tool {yosys iverilog vvp patch timeout} {
    if {[auto_execok $tool] eq ""} {
        stop "$tool is not installed"
    }
}
file delete -force $work
file mkdir $work/rtl

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# A patch applies to a copy of rtl/, so the design itself never changes
set design [read_file $root/designs/rdc_top.json]
if {![regexp {"files":\s*\[([^\]]*)\]} $design -> list]} {
    stop "designs/rdc_top.json has no file list"
}
set files {}
foreach {match name} [regexp -all -inline {"([^"]+)"} $list] {
    if {![file isfile $root/$name]} {
        stop "no file $name"
    }
    file copy $root/$name $work/rtl/
    lappend files $work/rtl/[file tail $name]
}
if {$patch ne ""} {
    if {![file isfile $patch]} {
        stop "no patch at '$patch'"
    }
    if {[catch {exec patch -d $work/rtl -p1 -i [file normalize $patch] >& $work/patch.log}]} {
        stop "$patch does not apply, see $work/patch.log"
    }
    puts "note: rtl patched by [file tail $patch]"
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

# Icarus can't elaborate some of the RTL's SystemVerilog (loop variables in
# part selects), so Yosys elaborates it and writes it back as Verilog. Case
# statements become mux trees, so an unknown select gives an unknown result
# and no X is hidden by a default arm.
set libs [list $kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
               $kit/lib/NLDM/fakeram_256x64.lib $kit/lib/NLDM/fakeregfile_64x64.lib]
set script ""
foreach lib $libs {
    append script "read_liberty -lib $lib\n"
}
append script "read_slang --keep-hierarchy --ignore-assertions --top rdc_top [join $files]\n"
append script "setattr -unset init\n"
append script "hierarchy -check -top rdc_top\n"
append script "proc\n"
append script "pmuxtree\n"
append script "opt_clean\n"
append script "write_verilog -noattr $work/elaborated.v\n"
write_file $work/elaborate.ys $script
if {[catch {exec yosys -q -s $work/elaborate.ys >& $work/elaborate.log}]} {
    stop "yosys failed, see $work/elaborate.log"
}
write_file $work/rtl.v "`timescale 1ns/100fs\n\n[read_file $work/elaborated.v]"

# The kit's clock gate model is written for the RVT cell only
write_file $work/cells.v [join {
    "`timescale 1ns/100fs"
    ""
    "module ICGx1_ASAP7_75t_L (output GCLK, input ENA, SE, CLK);"
    "  ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));"
    "endmodule"
    ""
} "\n"]

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

set sources [list $root/tb/rdc_fourstate_tb.sv $work/rtl.v $work/cells.v \
                  $kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                  {*}[lsort [glob $root/rtl/models/*.v]]]
if {[catch {exec iverilog -g2012 -o $work/fourstate.vvp -s rdc_fourstate_tb {*}$sources >& $work/compile.log}]} {
    set errors [lsearch -all -inline -not -regexp [split [read_file $work/compile.log] "\n"] {sorry|^$}]
    stop "iverilog failed, see $work/compile.log [lrange $errors 0 2]"
}
if {[catch {exec timeout 1200 vvp -n $work/fourstate.vvp >& $work/sim.log}]} {
    stop "vvp failed or timed out, see $work/sim.log"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set log [read_file $work/sim.log]
foreach line [split $log "\n"] {
    if {[string match TRAFFIC* $line]} {
        puts "note: [string range $line 8 end]"
    }
    if {[string match UNKNOWN* $line]} {
        puts "FAIL fourstate: [string range $line 8 end]"
    }
}
if {[regexp -line {^FOURSTATE PASS$} $log]} {
    puts "PASS fourstate: every control output is known from the third edge of each reset on"
    exit 0
}
if {[regexp -line {^FOURSTATE FAIL: (.*)$} $log -> reason]} {
    stop $reason
}
stop "the simulation gave no verdict, see $work/sim.log"
