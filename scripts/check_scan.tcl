# ============================================================================
# check_scan.tcl : scan shift simulation of every chain
# ============================================================================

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
    puts "check_scan $level: $passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

proc stop {text} {
    result 0 run $text
    finish
}

proc setting {name {default ""}} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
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

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set level        [setting SCAN_LEVEL]
set netlist      [setting SCAN_NETLIST]
set record       [setting SCAN_CHAINS]
set lane_netlist [setting SCAN_LANE_NETLIST]
set lane_record  [setting SCAN_LANE_CHAINS]
set lane_mode    [setting SCAN_LANE_MODE netlist]
set work         [setting SCAN_WORK build/checks/scan_$level]
set root         [file dirname [file dirname [file normalize [info script]]]]
set cells        [setting FLOW_HOME]/platforms/asap7/verilog/stdcell

if {$level ni {lane top}} {
    stop "SCAN_LEVEL must be lane or top, not '$level'"
}
if {$lane_mode ni {netlist stub}} {
    stop "SCAN_LANE_MODE must be netlist or stub, not '$lane_mode'"
}
set inputs [list $netlist $record]
if {$level eq "top"} {
    lappend inputs $lane_netlist $lane_record
}
foreach path $inputs {
    if {![file isfile $path]} {
        stop "no file at '$path'"
    }
}
foreach tool {iverilog vvp} {
    if {[auto_execok $tool] eq ""} {
        stop "$tool is not installed"
    }
}
if {![file isdirectory $cells]} {
    stop "no cell models at '$cells'"
}
file delete -force $work
file mkdir $work

# ----------------------------------------------------------------------------
# Chain records
# ----------------------------------------------------------------------------

# Each chain: scan port, clock, recorded length and its flops from scan_in on
proc read_chains {path} {
    set chains {}
    set port ""
    foreach line [split [read_file $path] "\n"] {
        if {[regexp {^chain +([0-9]+) +(\S+) +([0-9]+)$} $line -> port clock length]} {
            dict set chains $port [dict create clock $clock length $length flops {}]
        } elseif {[regexp {^ +(\S+)$} $line -> flop] && $port ne ""} {
            dict with chains $port {
                lappend flops [string map {\\ ""} $flop]
            }
        } elseif {[string trim $line] ne ""} {
            stop "$path: unreadable line '$line'"
        }
    }
    dict for {port chain} $chains {
        if {[llength [dict get $chain flops]] != [dict get $chain length]} {
            stop "$path: chain $port lists [llength [dict get $chain flops]] flops, not [dict get $chain length]"
        }
    }
    if {![dict size $chains]} {
        stop "$path holds no chain"
    }
    return $chains
}

# A name as a Verilog identifier, escaped where it must be
proc identifier {name} {
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
        return $name
    }
    return "\\$name "
}

set chains [read_chains $record]
set paths  [dict create]
dict for {port chain} $chains {
    dict set paths $port [lmap flop [dict get $chain flops] {identifier $flop}]
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The kit's models are written for the RVT cells only, and the flavour does
# not change the function, so every cell is renamed to its RVT twin. Scan
# flops get a wrapper that delays QN by 10 ps: with zero-delay models a flop
# behind a deeper clock branch could take its neighbour's new value.
set flop_cells {}
proc convert {source target} {
    global flop_cells
    set text [read_file $source]
    regsub -all {\m(\w+)_ASAP7_75t_(L|SL|R)\M} $text {\1_ASAP7_75t_R} text
    foreach cell [lsort -unique [regexp -all -inline {\mSDF\w+_ASAP7_75t_R\M} $text]] {
        lappend flop_cells [string map {_ASAP7_75t_R ""} $cell]
    }
    regsub -all {\m(SDF\w+)_ASAP7_75t_R\M} $text {\1_shift} text

    # The flow's fanout trees give a buffer the name of its output net, which
    # Icarus refuses, so such an instance is renamed here.
    set wires [dict create]
    foreach {match name} [regexp -all -inline -line {^\s*wire\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;} $text] {
        dict set wires $name 1
    }
    set lines {}
    set renamed 0
    foreach line [split $text "\n"] {
        if {[regexp {^(\s*\w+\s+)(\w+)(\s+\(.*)$} $line -> cell name rest] && [dict exists $wires $name]} {
            set line "$cell${name}_cell$rest"
            incr renamed
        }
        lappend lines $line
    }
    if {$renamed} {
        puts "note: $renamed instances in $source share the name of a net and are renamed"
    }
    write_file $target [join $lines "\n"]
}

set sources [list $work/netlist.v]
convert $netlist $work/netlist.v
set top_module [expr {$level eq "lane" ? "rdc_lane" : "rdc_top"}]
if {![regexp -line "^module $top_module\[ (\]" [read_file $work/netlist.v]]} {
    stop "$netlist holds no module $top_module"
}

# A lane with its ports and one shift register per chain, inverting at every
# stage as the SDFH chain does. It stands in for the lane's netlist when only
# the top's wiring of the lane chains is wanted, because the flat run is long.
proc lane_stub {netlist chains} {
    set text [read_file $netlist]
    if {![regexp {(?:^|\n)module rdc_lane\s*\(([^;]*)\);} $text -> names]} {
        stop "$netlist holds no module rdc_lane"
    }
    set stub "`timescale 1ns/1ps\n\nmodule rdc_lane ($names);\n"
    foreach {line} [regexp -all -inline -line {^\s*(?:input|output)\s.*;$} $text] {
        append stub "$line\n"
    }
    dict for {index chain} $chains {
        set length [dict get $chain length]
        append stub "  reg \[[expr {$length - 1}]:0\] chain$index;\n"
        append stub "  always @(posedge clk_core) if (scan_en) chain$index <= #0.01 ~{chain$index\[[expr {$length - 2}]:0\], scan_in\[$index\]};\n"
        append stub "  assign scan_out\[$index\] = chain$index\[[expr {$length - 1}]\];\n"
    }
    append stub "endmodule\n"
    return $stub
}

# The lanes' chains, each under its instance path: chain i of lane k is on
# port 8 + 6k + i.
if {$level eq "top"} {
    set lane_chains [read_chains $lane_record]
    if {$lane_mode eq "netlist"} {
        convert $lane_netlist $work/lane.v
    } else {
        write_file $work/lane.v [lane_stub $lane_netlist $lane_chains]
        puts "note: lanes are stubs that shift each chain through its recorded length"
    }
    lappend sources $work/lane.v
    set lanes [regexp -all -inline {\n\s*rdc_lane\s+(\\\S+ |\w+)\s*\(} [read_file $work/netlist.v]]
    set found {}
    foreach {match instance} $lanes {
        if {![regexp {g_lane\[([0-9]+)\]} $instance -> k]} {
            stop "lane instance '$instance' has no g_lane index"
        }
        lappend found $k
        dict for {index chain} $lane_chains {
            set port [expr {8 + 6 * $k + $index}]
            if {[dict exists $chains $port]} {
                stop "port $port is recorded for the top and for lane $k"
            }
            dict set chains $port $chain
            if {$lane_mode eq "netlist"} {
                dict set paths $port [lmap flop [dict get $chain flops] {
                    string cat [string trimright $instance] " ." [identifier $flop]
                }]
            }
        }
    }
    result [expr {[lsort -integer $found] eq {0 1 2 3 4 5 6 7}}] lanes \
        "lanes [lsort -integer $found] in the netlist, each with [dict size $lane_chains] chains"
}

set flop_cells [lsort -unique $flop_cells]
set wrappers ""
foreach cell $flop_cells {
    append wrappers "module ${cell}_shift (output QN, input D, SE, SI, CLK);\n"
    append wrappers "  wire early;\n"
    append wrappers "  ${cell}_ASAP7_75t_R u_cell (.QN(early), .D(D), .SE(SE), .SI(SI), .CLK(CLK));\n"
    append wrappers "  assign #0.01 QN = early;\n"
    append wrappers "endmodule\n\n"
}
write_file $work/flops.v "`timescale 1ns/1ps\n\n$wrappers"

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

# Every chain shifts its own random pattern at once, so a chain that reaches
# another chain's port fails even at the right length. The flops are read at
# 16 edges after the longest chain has filled, which catches two flops that
# are swapped.
set ports   [lsort -integer [dict keys $chains]]
set count   [llength $ports]
set width   [expr {[lindex $ports end] + 1}]
set longest [tcl::mathfunc::max {*}[lmap port $ports {dict get $chains $port length}]]
set edges   [expr {$longest + 256}]

set bench "`timescale 1ns/1ps\n\nmodule scan_tb;\n\n"
append bench "  localparam integer CHAINS  = $count;\n"
append bench "  localparam integer LONGEST = $longest;\n"
append bench "  localparam integer EDGES   = $edges;\n"
append bench "  localparam integer READS   = 16;\n\n"
append bench "  integer port    \[0:CHAINS-1\];\n"
append bench "  integer length  \[0:CHAINS-1\];\n"
append bench "  integer outputs \[0:CHAINS-1\];\n"
append bench "  integer first   \[0:CHAINS-1\];\n"
append bench "  integer holds   \[0:CHAINS-1\];\n"
append bench "  reg     pattern \[0:CHAINS-1\]\[0:EDGES-1\];\n"
append bench "  reg     clock = 0;\n"
append bench "  reg     \[$width-1:0\] scan_in = 0;\n"
append bench "  wire    \[$width-1:0\] scan_out;\n"
append bench "  integer seed = 1;\n"
append bench "  integer c, e;\n\n"

if {$level eq "lane"} {
    append bench "  rdc_lane dut (.clk_core(clock), .rst_core_n(1'b1), .scan_en(1'b1),\n"
    append bench "    .scan_in(scan_in), .scan_out(scan_out));\n\n"
} else {
    append bench "  rdc_top dut (.clk_core(clock), .clk_axi(clock), .rst_core_n(1'b1), .rst_axi_n(1'b1),\n"
    append bench "    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out));\n\n"
}

append bench {  // Flop at position p after edge e holds input bit e - 1 - p, inverted p + 1 times
  task hold(input integer c, input integer p, input integer e, input value);
    if (value !== (pattern[c][e - 1 - p] ^ ((p + 1) % 2))) begin
      if (holds[c] == 0)
        $display("HOLD chain %0d position %0d edge %0d value %b", port[c], p, e, value);
      holds[c] = holds[c] + 1;
    end
  endtask

}
append bench "  task read_flops(input integer e);\n  begin\n"
set c 0
foreach port $ports {
    set p 0
    foreach path [expr {[dict exists $paths $port] ? [dict get $paths $port] : {}}] {
        append bench "    hold($c, $p, e, dut.${path}.QN);\n"
        incr p
    }
    incr c
}
append bench "  end\n  endtask\n\n"

append bench "  initial begin\n"
set c 0
foreach port $ports {
    append bench "    port\[$c\] = $port; length\[$c\] = [dict get $chains $port length];\n"
    incr c
}
append bench {
    for (c = 0; c < CHAINS; c = c + 1) begin
      outputs[c] = 0;
      first[c]   = -1;
      holds[c]   = 0;
      for (e = 0; e < EDGES; e = e + 1)
        pattern[c][e] = $random(seed);
    end

    // Shift: the input changes at the falling edge, the output is read there
    for (e = 0; e < EDGES; e = e + 1) begin
      for (c = 0; c < CHAINS; c = c + 1)
        scan_in[port[c]] = pattern[c][e];
      #2.5 clock = 1;
      #2.5 clock = 0;
      for (c = 0; c < CHAINS; c = c + 1)
        if (e + 1 >= length[c] &&
            scan_out[port[c]] !== (pattern[c][e + 1 - length[c]] ^ (length[c] % 2))) begin
          if (first[c] < 0)
            first[c] = e + 1;
          outputs[c] = outputs[c] + 1;
        end
      if (e + 1 > LONGEST && e + 1 <= LONGEST + READS)
        read_flops(e + 1);
    end

    for (c = 0; c < CHAINS; c = c + 1)
      $display("CHAIN %0d length %0d wrong %0d first %0d holds %0d", port[c], length[c], outputs[c], first[c], holds[c]);
    $display("DONE");
    $finish;
  end

endmodule
}
write_file $work/scan_tb.v $bench

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

set models [list $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                 $cells/asap7sc7p5t_OA_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                 $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $cells/empty.v]
lappend models {*}[lsort [glob $root/rtl/models/*.v]]

# The kit's models carry specify paths that Icarus reports as "sorry" and
# then ignores, so the exit code decides.
if {[catch {exec iverilog -g2012 -o $work/scan.vvp -s scan_tb $work/scan_tb.v $work/flops.v \
        {*}$sources {*}$models >& $work/compile.log}]} {
    set errors [lsearch -all -inline -not -regexp [split [read_file $work/compile.log] "\n"] {sorry|^$}]
    stop "iverilog failed, see $work/compile.log [lrange $errors 0 2]"
}
if {[catch {exec vvp -n $work/scan.vvp >& $work/sim.log}]} {
    stop "vvp failed, see $work/sim.log"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set log [read_file $work/sim.log]
if {![regexp {\nDONE\n} $log]} {
    stop "the simulation did not finish, see $work/sim.log"
}
set seen {}
foreach {line port length wrong first holds} [regexp -all -inline \
        {CHAIN ([0-9]+) length ([0-9]+) wrong ([0-9]+) first (-?[0-9]+) holds ([0-9]+)} $log] {
    lappend seen $port
    set sense [expr {$length % 2 ? "inverted" : "true"}]
    set clock [dict get $chains $port clock]
    if {$wrong} {
        set text "$wrong of [expr {$edges - $length + 1}] bits at scan_out\[$port\] differ from scan_in\[$port\] delayed by $length edges ($sense), first at edge $first"
    } else {
        set text "scan_in\[$port\] reaches scan_out\[$port\] after exactly $length edges ($sense) on $clock"
    }
    result [expr {!$wrong}] chain$port/shift $text

    if {![dict exists $paths $port]} {
        continue
    }
    set text "every flop holds its bit at 16 edges"
    if {$holds} {
        regexp "HOLD chain $port position (\[0-9\]+) edge (\[0-9\]+)" $log -> position edge
        set flop [lindex [dict get $chains $port flops] $position]
        set text "$holds reads wrong, first $flop at position $position, edge $edge"
    }
    result [expr {!$holds}] chain$port/order $text
}
result [expr {[lsort -integer $seen] eq $ports}] chains "[llength $seen] of $count chains simulated"

finish
