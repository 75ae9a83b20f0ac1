# ============================================================================
# rdc_top_b0.toml : sign-off configuration of the B0 top
# ============================================================================

include  = "signoff/rdc_top.limits.toml"
design   = "designs/rdc_top.json"
patience = 4

# clk_axi is divided 2:1 from the source of clk_core and keeps its phase.
related_clocks = [["clk_core", "clk_axi"]]

# The build folder can be named on the command line (-D build=FOLDER).
[vars]
build = "build"

# B0 is a script on the routed A0 database, so the synthesized netlist is A0's.
[files]
synth = "$build/rdc_top/1_synth.v"
odb   = "$build/rdc_top_b0/6_final.odb"
gds   = "$build/rdc_top_b0/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rdc_top_b0_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rdc_top_b0_shift.sdc"]

# ----------------------------------------------------------------------------
# B0 margins
# ----------------------------------------------------------------------------

# B0 holds with 10 ps of uncertainty (specification, section 13). Its 100 ps
# data transition limit is set in the B0 SDCs, which the electrical check
# reads.
[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name           = ["clk_axi"]
modes          = ["func"]
period_ns      = 1.882
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name           = ["clk_core", "clk_axi"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.028]

# ----------------------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------------------

# Against A0's final database. Placement is not kept, since B0 resizes and
# adds cells. The power grid's wires and the SRAMs' places, which [frozen]
# cannot name, are compared by scripts/check_frozen.tcl.
[frozen]
start  = "$build/rdc_top/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "B0 adds hold buffers and repeaters and resizes drivers, and keeps pins, outline, clock tree and function"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "rdc_lane"
lef    = "$build/rdc_lane_b0/rdc_lane.lef"
gds    = "$build/rdc_lane_b0/6_final.gds"
lib    = { slow = "$build/rdc_lane_b0/rdc_lane_ss.lib", typical = "$build/rdc_lane_b0/rdc_lane_tt.lib", fast = "$build/rdc_lane_b0/rdc_lane_ff.lib" }
report = "$build/signoff/rdc_lane_b0/report.json"

# The lanes' SRAMs are simulated by the project's own models.
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# The AXI responses are OKAY (0) or SLVERR (2) only (interface, AXI port
# table), so bit 0 of each is 0 by design.
[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register slave answers OKAY or SLVERR only, so bit 0 of each response is 0"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["func"]
reason = "asynchronous resets, each released through its two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds both resets high while it shifts"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
mode = "func"
