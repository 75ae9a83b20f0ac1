# ============================================================================
# rdc_top.toml : sign-off configuration of the top level
# ============================================================================

include  = "signoff/rdc_top.limits.toml"
design   = "designs/rdc_top.json"
patience = 4

# clk_axi is divided 2:1 from the source of clk_core and keeps its phase.
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/rdc_top/1_synth.v"
odb   = "build/rdc_top/6_final.odb"
gds   = "build/rdc_top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rdc_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rdc_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "rdc_lane"
lef  = "build/rdc_lane/rdc_lane.lef"
gds  = "build/rdc_lane/6_final.gds"
lib  = { slow = "build/rdc_lane/rdc_lane_ss.lib", typical = "build/rdc_lane/rdc_lane_tt.lib", fast = "build/rdc_lane/rdc_lane_ff.lib" }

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
