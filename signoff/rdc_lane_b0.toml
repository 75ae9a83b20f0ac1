# ============================================================================
# rdc_lane_b0.toml : sign-off configuration of the B0 lane
# ============================================================================

include = "signoff/rdc_lane.limits.toml"
design  = "designs/rdc_lane.json"
patience = 2

# The build folder can be named on the command line (-D build=FOLDER).
[vars]
build = "build"

# B0 is a script on the routed A0 database, so the synthesized netlist is A0's.
[files]
synth = "$build/rdc_lane/1_synth.v"
odb   = "$build/rdc_lane_b0/6_final.odb"
gds   = "$build/rdc_lane_b0/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rdc_lane_b0_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rdc_lane_b0_shift.sdc"]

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
name           = ["clk_core"]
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
start  = "$build/rdc_lane/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "B0 adds hold buffers and repeaters and resizes drivers, and keeps pins, outline, clock tree and function"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every lane input comes from a register of the top and every output from a
# register of the lane, so 250 ps is left outside on both sides. The scan
# ports go straight to the top's scan ports and keep their 40%.
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.250]
output_ns = [0.0, 0.250]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Outputs carry the longest output net of the top (constraints, section 3)
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 20.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's models of both macros do not match their LEF pins.
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Hit-mask bits of the candidate record for filters 2 and 3, which FILTERS = 2
# leaves unbuilt, are 0 by the interface's record layout.
[[allow]]
what   = "constant_output"
names  = ["cand_data[29]", "cand_data[30]"]
reason = "hit-mask bits of filters that FILTERS = 2 leaves unbuilt are 0 by the record layout"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
mode = "func"
