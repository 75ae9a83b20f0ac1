# ============================================================================
# check_regsim.tcl : differential simulation of top RTL and netlist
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
    global passed failed
    puts "check_regsim top: $passed passed, $failed failed"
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

set root    [file dirname [file dirname [file normalize [info script]]]]
set netlist [setting REGSIM_NETLIST build/rdc_top/6_final.v]
set work    [file normalize [setting REGSIM_WORK build/checks/regsim]]
set cycles  [setting REGSIM_CYCLES 6000]
set seed    [setting REGSIM_SEED 1]
set limit   [setting REGSIM_TIMEOUT 1800]
set kit     [setting FLOW_HOME]/platforms/asap7
set cells   $kit/verilog/stdcell

foreach {name value} [list REGSIM_CYCLES $cycles REGSIM_SEED $seed REGSIM_TIMEOUT $limit] {
    if {![string is digit -strict $value] || $value == 0} {
        stop "$name must be a positive integer, not '$value'"
    }
}
if {![file isfile $netlist]} {
    stop "no netlist at '$netlist'"
}
foreach tool {yosys iverilog vvp timeout} {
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
# Ports
# ----------------------------------------------------------------------------

# Package constants, so that port widths written with them can be evaluated
set constants [dict create]
foreach {match name value} [regexp -all -inline -line \
        {^\s*localparam\s+int\s+(\w+)\s*=\s*([^;]+);} [read_file $root/rtl/rdc_pkg.sv]] {
    dict for {known number} $constants {
        regsub -all "\\m$known\\M" $value $number value
    }
    if {[catch {expr $value} number]} {
        stop "rdc_pkg.sv: cannot evaluate $name = $value"
    }
    dict set constants $name $number
}

# Direction, name and width of each port of a module, in order
proc read_ports {path module} {
    global constants
    set text [read_file $path]
    if {![regexp "module $module\\M.*?\\((.*?)\\);" $text -> header]} {
        stop "$path holds no module $module"
    }
    set ports {}
    foreach line [split $header "\n"] {
        set line [string trim [regsub {//.*$|/\*.*\*/} $line ""]]
        if {$line eq ""} {
            continue
        }
        if {![regexp {^(input|output)\s+logic\s*(?:\[([^:\]]+):0\])?\s*(\w+),?$} $line -> direction msb name]} {
            stop "$path: unreadable port line '$line'"
        }
        set width 1
        if {$msb ne ""} {
            dict for {known number} $constants {
                regsub -all "\\m$known\\M" $msb $number msb
            }
            if {[catch {expr "($msb) + 1"} width]} {
                stop "$path: cannot evaluate the width of $name"
            }
        }
        lappend ports [list $direction $name $width]
    }
    return $ports
}

set lane_ports [read_ports $root/rtl/rdc_lane.sv rdc_lane]
set top_ports  [read_ports $root/rtl/rdc_top.sv rdc_top]

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

# Icarus can't elaborate some of the RTL's SystemVerilog, so Yosys elaborates
# it and writes it back as Verilog, with every lane left as a black box.
set design [read_file $root/designs/rdc_top.json]
if {![regexp {"files":\s*\[([^\]]*)\]} $design -> list]} {
    stop "designs/rdc_top.json has no file list"
}
set files {}
foreach {match name} [regexp -all -inline {"([^"]+)"} $list] {
    if {![file isfile $root/$name]} {
        stop "no file $name"
    }
    lappend files $root/$name
}

set script ""
foreach lib {asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib fakeram_256x64.lib fakeregfile_64x64.lib} {
    append script "read_liberty -lib $kit/lib/NLDM/$lib\n"
}
append script "read_slang --keep-hierarchy --ignore-assertions --blackboxed-module rdc_lane --top rdc_top [join $files]\n"
append script "setattr -unset init\n"
append script "hierarchy -check -top rdc_top\n"
append script "proc\n"
append script "pmuxtree\n"
append script "opt_clean\n"
append script "write_verilog -noattr $work/elaborated.v\n"
write_file $work/elaborate.ys $script
if {[catch {exec nice yosys -q -s $work/elaborate.ys >& $work/elaborate.log}]} {
    stop "yosys failed, see $work/elaborate.log"
}

set text [read_file $work/elaborated.v]
if {![regsub -line {^module rdc_top\(} $text {module rdc_top_rtl(} text]} {
    stop "the elaborated RTL holds no module rdc_top"
}
write_file $work/rtl.v "`timescale 1ns/1ps\n\n$text"

# Lane instance names of a Verilog text, by lane index
proc lane_instances {text} {
    set instances [dict create]
    foreach {match name} [regexp -all -inline {\n\s*rdc_lane\s+(\\\S+ |\w+)\s*\(} $text] {
        if {![regexp {g_lane\[([0-9]+)\]} $name -> k]} {
            stop "lane instance '$name' has no g_lane index"
        }
        dict set instances $k [string trimright $name]
    }
    return $instances
}

set rtl_lanes [lane_instances $text]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# The kit's models are written for the RVT cells only, and the flavour does
# not change the function, so every cell is renamed to its RVT twin.
set text [read_file $netlist]
regsub -all {\m(\w+)_ASAP7_75t_(L|SL|R)\M} $text {\1_ASAP7_75t_R} text
if {![regsub -line {^module rdc_top\s*\(} $text {module rdc_top_netlist (} text]} {
    stop "$netlist holds no module rdc_top"
}

# Flops and latches get a wrapper that delays their outputs by 10 ps: with
# zero-delay models a flop behind a deeper clock branch would take its
# neighbour's new value. Clock gates keep their own model.
set models [list $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                 $cells/asap7sc7p5t_OA_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                 $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $cells/empty.v]
foreach path $models {
    if {![file isfile $path]} {
        stop "no cell model $path"
    }
}
set sequential [read_file $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v]
set wrappers "`timescale 1ns/1ps\n\n"
foreach cell [lsort -unique [regexp -all -inline {\m(?:DFF|SDF|DHL|DLL)\w+_ASAP7_75t_R\M} $text]] {
    if {![regexp "module $cell \\((\[^)\]*)\\);(.*?)\n\\s*(?:reg|wire|//)" $sequential -> pins body]} {
        stop "no model of $cell"
    }
    set outputs [regexp -all -inline {\moutput\s+(\w+)} $body]
    set pins [lmap pin [split $pins ,] {string trim $pin}]
    set base [string map {_ASAP7_75t_R ""} $cell]
    append wrappers "module ${base}_settled ([join $pins {, }]);\n"
    set connections {}
    foreach pin $pins {
        if {[lsearch -exact $outputs $pin] >= 0} {
            append wrappers "  output $pin;\n  wire early_$pin;\n  assign #0.01 $pin = early_$pin;\n"
            lappend connections ".$pin\(early_$pin\)"
        } else {
            append wrappers "  input $pin;\n"
            lappend connections ".$pin\($pin\)"
        }
    }
    append wrappers "  $cell u_cell ([join $connections {, }]);\nendmodule\n\n"
    regsub -all "\\m$cell\\M" $text "${base}_settled" text
}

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
    puts "note: $renamed netlist instances share the name of a net and are renamed"
}
set text [join $lines "\n"]
write_file $work/netlist.v "`timescale 1ns/1ps\n\n$text"
write_file $work/cells.v $wrappers

set netlist_lanes [lane_instances $text]
set indices [lsort -integer [dict keys $rtl_lanes]]
if {$indices ne [lsort -integer [dict keys $netlist_lanes]]} {
    stop "lanes [lsort -integer [dict keys $netlist_lanes]] in the netlist, [dict keys $rtl_lanes] in the RTL"
}
if {[llength $indices] != [dict get $constants LANES]} {
    stop "[llength $indices] lane instances, not [dict get $constants LANES]"
}

# The RTL's clock gates name the LVT cell
write_file $work/rtl_cells.v [join {
    "`timescale 1ns/1ps"
    ""
    "module ICGx1_ASAP7_75t_L (output GCLK, input ENA, SE, CLK);"
    "  ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));"
    "endmodule"
    ""
} "\n"]

# ----------------------------------------------------------------------------
# Lane stub
# ----------------------------------------------------------------------------

# Each output is a hash of the bench's cycle count, the lane index and a salt
# of its own. The handshake outputs are quiet for the last quarter of every
# 2048 cycles, so that each swath can drain.
set observed {}
set observed_width 0
set stub "`timescale 1ns/1ps\n\nmodule rdc_lane (\n"
set declarations {}
foreach port $lane_ports {
    lassign $port direction name width
    set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend declarations "  $direction wire ${range}$name"
    if {$direction eq "input" && $name ne "clk_core"} {
        lappend observed [list $name $width]
        incr observed_width $width
    }
}
append stub "[join $declarations ",\n"]\n);\n\n"
append stub {  function [31:0] mix(input [31:0] value);
    reg [31:0] hash;
    begin
      hash = value ^ (value >> 16);
      hash = hash * 32'h7FEB352D;
      hash = hash ^ (hash >> 15);
      hash = hash * 32'h846CA68B;
      mix  = hash ^ (hash >> 16);
    end
  endfunction

  wire [31:0] cycle = regsim_tb.cycle;
  wire [23:0] stamp = {cycle[20:0], lane_index};
  wire        quiet = cycle[10:0] >= 11'd1536;

}
# The clock is left out, it is low at every sample
set names [lmap field [lreverse $observed] {lindex $field 0}]
append stub "  // Inputs seen by the bench\n"
append stub "  wire \[[expr {$observed_width - 1}]:0\] observed = {[join $names {, }]};\n\n"
append stub "  // Outputs\n"
set salt 0
foreach port $lane_ports {
    lassign $port direction name width
    if {$direction ne "output"} {
        continue
    }
    switch -- $name {
        hold       {set value "mix({stamp, 8'd$salt}) % 64 == 0"}
        busy       {set value "!quiet && mix({stamp, 8'd$salt}) % 2"}
        cand_valid {set value "!quiet && mix({stamp, 8'd$salt}) % 4 == 0"}
        default {
            set words {}
            for {set bit 0} {$bit < $width} {incr bit 32} {
                lappend words "mix({stamp, 8'd[expr {$salt + $bit / 32}]})"
            }
            set value "{[join [lreverse $words] {, }]}"
            incr salt [expr {($width - 1) / 32}]
        }
    }
    incr salt
    append stub "  assign $name = $value;\n"
}
append stub "\nendmodule\n"
write_file $work/lane_stub.v $stub

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

# Compared fields: every top output but scan_out, then every observed input of
# each lane. Each table row is a name, a low bit and a width.
set outputs {}
set output_width 0
foreach port $top_ports {
    lassign $port direction name width
    if {$direction eq "output" && ![string match scan_out* $name]} {
        lappend outputs [list $name $output_width $width]
        incr output_width $width
    }
}
set lane_width [expr {$observed_width * [llength $indices]}]

# Low bit of each observed input inside the stub's vector
set low 0
set offsets [dict create]
foreach field $observed {
    lassign $field name width
    dict set offsets $name $low
    incr low $width
}
set lane_fields {}
set base 0
foreach k $indices {
    foreach field $observed {
        lassign $field name width
        lappend lane_fields [list "g_lane\[$k\].u_lane.$name" [expr {$base + [dict get $offsets $name]}] $width]
    }
    incr base $observed_width
}

set bench "`timescale 1ns/1ps\n\nmodule regsim_tb;\n\n"
append bench "  localparam integer CYCLES       = $cycles;\n"
append bench "  localparam integer OUTPUT_WIDTH = $output_width;\n"
append bench "  localparam integer LANE_WIDTH   = $lane_width;\n"
append bench "  localparam integer OUTPUTS      = [llength $outputs];\n"
append bench "  localparam integer LANE_FIELDS  = [llength $lane_fields];\n"
append bench "  localparam integer LANE_PORTS   = [llength $observed];\n"
append bench "  localparam integer SCAN_PORTS   = [dict get $constants SCAN_PORTS];\n\n"
append bench "  integer    seed  = $seed;\n"
append bench "  reg \[31:0\] cycle = 0;\n\n"

append bench "  // Inputs\n"
foreach port $top_ports {
    lassign $port direction name width
    if {$direction eq "input"} {
        set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
        append bench "  reg  ${range}$name = 0;\n"
    }
}
append bench "\n  // Outputs of both copies\n"
foreach port $top_ports {
    lassign $port direction name width
    if {$direction eq "output"} {
        set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
        append bench "  wire ${range}rtl_$name;\n  wire ${range}netlist_$name;\n"
    }
}

foreach copy {rtl netlist} {
    set connections {}
    foreach port $top_ports {
        lassign $port direction name width
        lappend connections [expr {$direction eq "input" ? ".$name\($name\)" : ".$name\(${copy}_$name\)"}]
    }
    append bench "\n  rdc_top_$copy ${copy}_copy (\n    [join $connections ",\n    "]\n  );\n"
}

append bench "\n  // Compared vectors\n"
foreach copy {rtl netlist} {
    set names [lmap field [lreverse $outputs] {string cat ${copy}_ [lindex $field 0]}]
    append bench "  wire \[OUTPUT_WIDTH-1:0\] ${copy}_outputs = {[join $names {, }]};\n"
    set instances [expr {$copy eq "rtl" ? $rtl_lanes : $netlist_lanes}]
    set names [lmap k [lreverse $indices] {string cat "${copy}_copy." [dict get $instances $k] " .observed"}]
    append bench "  wire \[LANE_WIDTH-1:0\]   ${copy}_lanes   = {[join $names {, }]};\n"
}

append bench "\n  // Field tables\n"
append bench "  string  output_name  \[0:OUTPUTS-1\];\n"
append bench "  integer output_low   \[0:OUTPUTS-1\];\n"
append bench "  integer output_width \[0:OUTPUTS-1\];\n"
append bench "  string  lane_name    \[0:LANE_FIELDS-1\];\n"
append bench "  integer lane_low     \[0:LANE_FIELDS-1\];\n"
append bench "  integer lane_width   \[0:LANE_FIELDS-1\];\n"
append bench "  string  port_name    \[0:LANE_PORTS-1\];\n\n"
append bench "  initial begin\n"
set index 0
foreach field $outputs {
    lassign $field name low width
    append bench "    output_name\[$index\] = \"$name\"; output_low\[$index\] = $low; output_width\[$index\] = $width;\n"
    incr index
}
set index 0
foreach field $lane_fields {
    lassign $field name low width
    append bench "    lane_name\[$index\] = \"$name\"; lane_low\[$index\] = $low; lane_width\[$index\] = $width;\n"
    incr index
}
set index 0
foreach field $observed {
    append bench "    port_name\[$index\] = \"[lindex $field 0]\";\n"
    incr index
}
append bench "  end\n"
append bench {
  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  // Mapped words first, then unmapped and misaligned addresses
  localparam integer MAPPED    = 13;
  localparam integer ADDRESSES = 20;
  localparam integer CONTROL   = 1;
  localparam integer STATUS    = 2;
  localparam integer GEOMETRY  = 3;

  // Every swath the bench starts is BLOCK_SHIFT 4 and BLOCK_ROWS 1, 16 lines
  localparam [31:0]  SHORT_GEOMETRY = 32'h0000_0104;
  localparam integer SWATH_BEATS    = 64 * 16;
  localparam integer RESET_CYCLES   = 24;

  reg [11:0] address       [0:ADDRESSES-1];
  string     register_name [0:ADDRESSES-1];
  integer    writes_okay   [0:ADDRESSES-1];
  integer    writes_error  [0:ADDRESSES-1];
  integer    reads_okay    [0:ADDRESSES-1];
  integer    reads_error   [0:ADDRESSES-1];

  integer index;

  initial begin
    address[0]  = 12'h000; register_name[0]  = "ID";
    address[1]  = 12'h004; register_name[1]  = "CONTROL";
    address[2]  = 12'h008; register_name[2]  = "STATUS";
    address[3]  = 12'h010; register_name[3]  = "GEOMETRY";
    address[4]  = 12'h014; register_name[4]  = "OFFSET";
    address[5]  = 12'h018; register_name[5]  = "BACKGROUND";
    address[6]  = 12'h01C; register_name[6]  = "INIT_GAIN";
    address[7]  = 12'h020; register_name[7]  = "CLASS_GAIN";
    address[8]  = 12'h024; register_name[8]  = "FLAGS";
    address[9]  = 12'h030; register_name[9]  = "THRESHOLD0";
    address[10] = 12'h034; register_name[10] = "THRESHOLD1";
    address[11] = 12'h038; register_name[11] = "THRESHOLD2";
    address[12] = 12'h03C; register_name[12] = "THRESHOLD3";
    address[13] = 12'h00C; register_name[13] = "unmapped";
    address[14] = 12'h028; register_name[14] = "unmapped";
    address[15] = 12'h02C; register_name[15] = "unmapped";
    address[16] = 12'h040; register_name[16] = "unmapped";
    address[17] = 12'hFFC; register_name[17] = "unmapped";
    address[18] = 12'h015; register_name[18] = "misaligned";
    address[19] = 12'h006; register_name[19] = "misaligned";
    for (index = 0; index < ADDRESSES; index = index + 1) begin
      writes_okay[index]  = 0;
      writes_error[index] = 0;
      reads_okay[index]   = 0;
      reads_error[index]  = 0;
    end
  end

  function integer below(input integer limit);
    below = ($random(seed) & 32'h7FFF_FFFF) % limit;
  endfunction

  // --------------------------------------------------------------------------
  // Host program
  // --------------------------------------------------------------------------

  reg        queue_write [0:63];
  integer    queue_index [0:63];
  reg [31:0] queue_data  [0:63];
  reg [3:0]  queue_strb  [0:63];
  integer    queue_head  = 0;
  integer    queue_tail  = 0;

  reg        set_up         = 0;
  reg        running        = 0;
  reg        commit_pending = 0;
  integer    since_start    = 0;
  integer    swaths_done    = 0;
  integer    commits        = 0;
  integer    starts         = 0;

  task push(input write, input integer target, input [31:0] data, input [3:0] strb);
    begin
      queue_write[queue_tail % 64] = write;
      queue_index[queue_tail % 64] = target;
      queue_data[queue_tail % 64]  = data;
      queue_strb[queue_tail % 64]  = strb;
      queue_tail = queue_tail + 1;
    end
  endtask

  // COMMIT is written only by the start sequence, so every swath is short
  function [31:0] random_value(input integer target);
    begin
      random_value = $random(seed);
      if (target == GEOMETRY && below(2))
        random_value = ((below(64) + 1) << 8) | (below(7) + 4);
      if (target == CONTROL)
        random_value[0] = 1'b0;
    end
  endfunction

  // A swath starts once the last poll shows the core idle, or after 64
  // operations while one runs, so that a commit also waits for a swath.
  task plan;
    integer target;
    begin
      if (!set_up) begin
        for (target = 4; target < MAPPED; target = target + 1)
          push(1, target, random_value(target), 4'hF);
        push(1, GEOMETRY, SHORT_GEOMETRY, 4'hF);
        push(1, CONTROL, 1, 4'hF);
        for (target = 0; target < MAPPED; target = target + 1)
          push(0, target, 0, 0);
        set_up = 1;
        starts = starts + 1;
      end else if (since_start >= 24 && ((!running && !commit_pending) || since_start >= 64)) begin
        push(1, GEOMETRY, SHORT_GEOMETRY, 4'hF);
        push(1, CONTROL, 1, 4'hF);
        push(0, CONTROL, 0, 0);
        push(0, STATUS, 0, 0);
        since_start = 0;
        starts = starts + 1;
      end else if (since_start % 8 == 7) begin
        push(0, STATUS, 0, 0);
        push(0, CONTROL, 0, 0);
        since_start = since_start + 1;
      end else begin
        target = below(100) < 85 ? below(MAPPED) : MAPPED + below(ADDRESSES - MAPPED);
        push(below(2), target, random_value(target), below(4) ? 4'hF : below(16));
        since_start = since_start + 1;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------

  localparam integer IDLE  = 0;
  localparam integer WRITE = 1;
  localparam integer READ  = 2;

  integer    state = IDLE;
  integer    gap   = 0;
  integer    address_wait;
  integer    data_wait;
  reg        address_done;
  reg        data_done;
  reg        operation_write;
  integer    operation_index;
  reg [31:0] operation_data;
  reg [3:0]  operation_strb;

  reg        aw_fire;
  reg        w_fire;
  reg        b_fire;
  reg        ar_fire;
  reg        r_fire;
  reg [1:0]  response;
  reg [31:0] read_data;

  task record(input write, input integer target, input [1:0] resp, input [31:0] data);
    begin
      if (write && resp == 2'b00)
        writes_okay[target] = writes_okay[target] + 1;
      else if (write)
        writes_error[target] = writes_error[target] + 1;
      else if (resp == 2'b00)
        reads_okay[target] = reads_okay[target] + 1;
      else
        reads_error[target] = reads_error[target] + 1;

      if (write && target == CONTROL && data[0] && resp == 2'b00)
        commits = commits + 1;
      if (!write && target == STATUS && resp == 2'b00) begin
        running     = data[0];
        swaths_done = data[31:16];
      end
      if (!write && target == CONTROL && resp == 2'b00)
        commit_pending = data[0];
    end
  endtask

  task axi_step;
    begin
      if (aw_fire) begin
        axi_awvalid  = 0;
        address_done = 1;
      end
      if (w_fire) begin
        axi_wvalid = 0;
        data_done  = 1;
      end
      if (ar_fire) begin
        axi_arvalid  = 0;
        address_done = 1;
      end

      // Response
      if (state == WRITE && b_fire || state == READ && r_fire) begin
        record(operation_write, operation_index, response, operation_write ? operation_data : read_data);
        axi_bready = 0;
        axi_rready = 0;
        state      = IDLE;
        gap        = below(3);
      end

      // Next operation
      if (state == IDLE) begin
        if (gap > 0) begin
          gap = gap - 1;
        end else begin
          if (queue_head == queue_tail)
            plan;
          operation_write = queue_write[queue_head % 64];
          operation_index = queue_index[queue_head % 64];
          operation_data  = queue_data[queue_head % 64];
          operation_strb  = queue_strb[queue_head % 64];
          queue_head      = queue_head + 1;
          address_wait    = below(3);
          data_wait       = below(3);
          address_done    = 0;
          data_done       = 0;
          state           = operation_write ? WRITE : READ;
        end
      end

      // Address and data, each after its own delay
      if (state == WRITE) begin
        if (!address_done && !axi_awvalid) begin
          if (address_wait == 0) begin
            axi_awvalid = 1;
            axi_awaddr  = address[operation_index];
          end else begin
            address_wait = address_wait - 1;
          end
        end
        if (!data_done && !axi_wvalid) begin
          if (data_wait == 0) begin
            axi_wvalid = 1;
            axi_wdata  = operation_data;
            axi_wstrb  = operation_strb;
          end else begin
            data_wait = data_wait - 1;
          end
        end
        axi_bready = below(10) < 7;
      end
      if (state == READ) begin
        if (!address_done && !axi_arvalid) begin
          if (address_wait == 0) begin
            axi_arvalid = 1;
            axi_araddr  = address[operation_index];
          end else begin
            address_wait = address_wait - 1;
          end
        end
        axi_rready = below(10) < 7;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Image, reference and candidate ports
  // --------------------------------------------------------------------------

  reg     img_fire;
  reg     ref_fire;
  reg     cand_fire;
  integer ref_position = 0;
  integer img_beats    = 0;
  integer ref_beats    = 0;
  integer records      = 0;
  integer word;

  // Valid and data change only when no beat is waiting
  task port_step(input enable);
    begin
      if (img_fire)
        img_beats = img_beats + 1;
      if (!img_valid || img_fire) begin
        img_valid = enable && below(10) != 0;
        for (word = 0; word < 12; word = word + 1)
          img_data[32 * word +: 32] = $random(seed);
      end

      if (ref_fire) begin
        ref_beats    = ref_beats + 1;
        ref_position = (ref_position + 1) % SWATH_BEATS;
      end
      if (!ref_valid || ref_fire) begin
        ref_valid = enable && below(10) != 0;
        for (word = 0; word < 10; word = word + 1)
          ref_data[32 * word +: 32] = $random(seed);
        ref_clear = $random(seed);
        ref_class = $random(seed);
        ref_sol   = ref_position % 64 == 0;
        ref_sos   = ref_position == 0;
      end

      if (cand_fire)
        records = records + 1;
      cand_ready = below(4) != 0;

      scan_in[31:0]            = $random(seed);
      scan_in[SCAN_PORTS-1:32] = $random(seed);
    end
  endtask

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------

  reg [OUTPUT_WIDTH-1:0] output_one  = 0;
  reg [OUTPUT_WIDTH-1:0] output_zero = 0;
  reg [LANE_WIDTH-1:0]   lane_one    = 0;
  reg [LANE_WIDTH-1:0]   lane_zero   = 0;

  integer output_mismatches [0:OUTPUTS-1];
  integer output_first      [0:OUTPUTS-1];
  integer lane_mismatches   [0:LANE_FIELDS-1];
  integer lane_first        [0:LANE_FIELDS-1];
  integer output_compared   = 0;
  integer lane_compared     = 0;
  integer output_total      = 0;
  integer lane_total        = 0;
  integer reported          = 0;
  integer position;
  integer field;

  initial begin
    for (field = 0; field < OUTPUTS; field = field + 1) begin
      output_mismatches[field] = 0;
      output_first[field]      = -1;
    end
    for (field = 0; field < LANE_FIELDS; field = field + 1) begin
      lane_mismatches[field] = 0;
      lane_first[field]      = -1;
    end
  end

  // An unknown RTL bit matches anything
  task compare_outputs;
    integer search;
    begin
      if (netlist_outputs === rtl_outputs && ^rtl_outputs !== 1'bx) begin
        output_compared = output_compared + OUTPUT_WIDTH;
        output_one  = output_one | rtl_outputs;
        output_zero = output_zero | ~rtl_outputs;
      end else begin
        for (position = 0; position < OUTPUT_WIDTH; position = position + 1) begin
          if (rtl_outputs[position] === 1'b0 || rtl_outputs[position] === 1'b1) begin
            output_compared = output_compared + 1;
            output_one[position]  = output_one[position] | rtl_outputs[position];
            output_zero[position] = output_zero[position] | !rtl_outputs[position];
            if (netlist_outputs[position] !== rtl_outputs[position]) begin
              output_total = output_total + 1;
              field = 0;
              for (search = 0; search < OUTPUTS; search = search + 1)
                if (position >= output_low[search] && position < output_low[search] + output_width[search])
                  field = search;
              output_mismatches[field] = output_mismatches[field] + 1;
              if (output_first[field] < 0)
                output_first[field] = cycle;
              if (reported < 20)
                $display("MISMATCH cycle %0d %s[%0d] rtl %b netlist %b", cycle, output_name[field],
                         position - output_low[field], rtl_outputs[position], netlist_outputs[position]);
              reported = reported + 1;
            end
          end
        end
      end
    end
  endtask

  task compare_lanes;
    integer search;
    begin
      if (netlist_lanes === rtl_lanes && ^rtl_lanes !== 1'bx) begin
        lane_compared = lane_compared + LANE_WIDTH;
        lane_one  = lane_one | rtl_lanes;
        lane_zero = lane_zero | ~rtl_lanes;
      end else begin
        for (position = 0; position < LANE_WIDTH; position = position + 1) begin
          if (rtl_lanes[position] === 1'b0 || rtl_lanes[position] === 1'b1) begin
            lane_compared = lane_compared + 1;
            lane_one[position]  = lane_one[position] | rtl_lanes[position];
            lane_zero[position] = lane_zero[position] | !rtl_lanes[position];
            if (netlist_lanes[position] !== rtl_lanes[position]) begin
              lane_total = lane_total + 1;
              field = 0;
              for (search = 0; search < LANE_FIELDS; search = search + 1)
                if (position >= lane_low[search] && position < lane_low[search] + lane_width[search])
                  field = search;
              lane_mismatches[field] = lane_mismatches[field] + 1;
              if (lane_first[field] < 0)
                lane_first[field] = cycle;
              if (reported < 20)
                $display("MISMATCH cycle %0d %s[%0d] rtl %b netlist %b", cycle, lane_name[field],
                         position - lane_low[field], rtl_lanes[position], netlist_lanes[position]);
              reported = reported + 1;
            end
          end
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Cycle loop
  // --------------------------------------------------------------------------

  // One clk_core cycle per nanosecond: compare and sample the handshakes,
  // raise the clocks, step the lane stubs, then drive the inputs. clk_axi is
  // set in the same time step as clk_core, so both copies see one edge.
  reg        axi_edge;
  reg        enable;

  initial begin
    while (cycle < CYCLES) begin
      #0.1;
      compare_outputs;
      compare_lanes;
      img_fire  = img_valid === 1'b1 && rtl_img_ready === 1'b1;
      ref_fire  = ref_valid === 1'b1 && rtl_ref_ready === 1'b1;
      cand_fire = rtl_cand_valid === 1'b1 && cand_ready === 1'b1;
      if (!clk_axi) begin
        aw_fire   = axi_awvalid === 1'b1 && rtl_axi_awready === 1'b1;
        w_fire    = axi_wvalid === 1'b1 && rtl_axi_wready === 1'b1;
        b_fire    = axi_bready === 1'b1 && rtl_axi_bvalid === 1'b1;
        ar_fire   = axi_arvalid === 1'b1 && rtl_axi_arready === 1'b1;
        r_fire    = axi_rready === 1'b1 && rtl_axi_rvalid === 1'b1;
        response  = operation_write ? rtl_axi_bresp : rtl_axi_rresp;
        read_data = rtl_axi_rdata;
      end

      #0.1;
      clk_core = 1;
      clk_axi  = !clk_axi;
      axi_edge = clk_axi;

      #0.1;
      cycle = cycle + 1;

      #0.1;
      if (cycle == RESET_CYCLES)
        rst_axi_n = 1;
      if (cycle == RESET_CYCLES + 2)
        rst_core_n = 1;
      enable = cycle >= RESET_CYCLES + 8;
      port_step(enable);
      if (axi_edge && enable)
        axi_step;

      #0.2;
      clk_core = 0;
      #0.4;
    end

    // ------------------------------------------------------------------------
    // Report
    // ------------------------------------------------------------------------

    for (field = 0; field < OUTPUTS; field = field + 1)
      if (output_mismatches[field])
        $display("FIELD %s mismatches %0d first cycle %0d", output_name[field],
                 output_mismatches[field], output_first[field]);
    for (field = 0; field < LANE_FIELDS; field = field + 1)
      if (lane_mismatches[field])
        $display("FIELD %s mismatches %0d first cycle %0d", lane_name[field],
                 lane_mismatches[field], lane_first[field]);
    $display("OUTPUTS %0d fields %0d bits %0d compared %0d mismatched", OUTPUTS, OUTPUT_WIDTH,
             output_compared, output_total);
    $display("LANES %0d fields %0d bits %0d compared %0d mismatched", LANE_FIELDS, LANE_WIDTH,
             lane_compared, lane_total);
    if (output_total + lane_total == 0)
      $display("NO MISMATCH");

    $display("NOTE workload: %0d image and %0d reference beats (%0d swaths of %0d), %0d records out",
             img_beats, ref_beats, ref_beats / SWATH_BEATS, SWATH_BEATS, records);
    $display("NOTE workload: %0d start sequences, %0d commits accepted, SWATHS_DONE %0d at the last poll",
             starts, commits, swaths_done);
    for (index = 0; index < ADDRESSES; index = index + 1)
      $display("NOTE axi 0x%03h %-10s writes %0d OKAY %0d SLVERR, reads %0d OKAY %0d SLVERR",
               address[index], register_name[index], writes_okay[index], writes_error[index],
               reads_okay[index], reads_error[index]);

    // Toggle coverage of the RTL copy, with each lane port summed over lanes
    untoggled_report;
    $display("DONE");
    $finish;
  end

  task untoggled_report;
    integer count;
    integer total;
    integer port;
    integer lane;
    begin
      total = 0;
      for (position = 0; position < OUTPUT_WIDTH; position = position + 1)
        total = total + (output_one[position] && output_zero[position]);
      $display("NOTE toggle: %0d of %0d output bits took both values", total, OUTPUT_WIDTH);
      for (field = 0; field < OUTPUTS; field = field + 1) begin
        count = 0;
        for (position = output_low[field]; position < output_low[field] + output_width[field]; position = position + 1)
          count = count + !(output_one[position] && output_zero[position]);
        if (count)
          $display("NOTE toggle: %s %0d of %0d bits never toggled", output_name[field], count, output_width[field]);
      end

      total = 0;
      for (position = 0; position < LANE_WIDTH; position = position + 1)
        total = total + (lane_one[position] && lane_zero[position]);
      $display("NOTE toggle: %0d of %0d lane input bits took both values", total, LANE_WIDTH);
      for (port = 0; port < LANE_PORTS; port = port + 1) begin
        count = 0;
        for (lane = 0; lane < LANE_FIELDS / LANE_PORTS; lane = lane + 1) begin
          field = lane * LANE_PORTS + port;
          for (position = lane_low[field]; position < lane_low[field] + lane_width[field]; position = position + 1)
            count = count + !(lane_one[position] && lane_zero[position]);
        end
        if (count)
          $display("NOTE toggle: lane %s %0d of %0d bits over all lanes never toggled", port_name[port],
                   count, lane_width[port] * LANE_FIELDS / LANE_PORTS);
      end
    end
  endtask

endmodule
}
write_file $work/regsim_tb.v $bench

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

set sources [list $work/regsim_tb.v $work/lane_stub.v $work/rtl.v $work/rtl_cells.v \
                  $work/netlist.v $work/cells.v {*}$models]
set started [clock seconds]
if {[catch {exec nice iverilog -g2012 -o $work/regsim.vvp -s regsim_tb {*}$sources >& $work/compile.log}]} {
    set errors [lsearch -all -inline -not -regexp [split [read_file $work/compile.log] "\n"] {sorry|^$}]
    result 0 compile "iverilog failed, see $work/compile.log [lrange $errors 0 2]"
    finish
}
result 1 compile "RTL and netlist copies with [llength $indices] lane stubs each, in [expr {[clock seconds] - $started}] s"

set started [clock seconds]
set status [catch {exec nice timeout $limit vvp -n $work/regsim.vvp >& $work/sim.log}]
set seconds [expr {[clock seconds] - $started}]
set log [read_file $work/sim.log]
if {![regexp -line {^DONE$} $log]} {
    set reason [expr {$status ? "vvp failed or ran past $limit s" : "vvp gave no DONE line"}]
    result 0 simulation "$reason, see $work/sim.log"
    finish
}
result 1 simulation "$cycles clk_core cycles with seed $seed in $seconds s"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

foreach line [split $log "\n"] {
    if {[regexp {^NOTE (.*)$} $line -> note]} {
        puts "note: $note"
    }
}

foreach {kind label} {OUTPUTS outputs LANES "lane inputs"} {
    if {![regexp -line "^$kind (\[0-9\]+) fields (\[0-9\]+) bits (\[0-9\]+) compared (\[0-9\]+) mismatched$" $log -> fields bits compared mismatched]} {
        result 0 [string tolower $kind] "the simulation gave no $kind count, see $work/sim.log"
        continue
    }
    result [expr {$compared > 0}] [string tolower $kind] \
        "$fields $label ($bits bits) compared at every clk_core edge, $compared known bit values"
}

set mismatches [regexp -all -inline -line {^MISMATCH .*$} $log]
set fields     [regexp -all -inline -line {^FIELD .*$} $log]
foreach line [lrange $mismatches 0 9] {
    puts "note: [string range $line 9 end]"
}
if {[llength $fields]} {
    set total 0
    foreach line $fields {
        regexp {mismatches ([0-9]+)} $line -> count
        incr total $count
    }
    set first [lmap line [lrange $fields 0 2] {string range $line 6 end}]
    result 0 mismatch "$total bit mismatches in [llength $fields] fields: [join $first {; }]"
} elseif {![regexp -line {^NO MISMATCH$} $log]} {
    result 0 mismatch "the simulation gave no verdict, see $work/sim.log"
} else {
    result 1 mismatch "the netlist matches the RTL at every compared bit"
}

finish
