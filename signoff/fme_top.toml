# ============================================================================
# fme_top.toml   Sign-off configuration of the top level
# ============================================================================

include = "signoff/fme_top.limits.toml"
design  = "designs/fme_top.json"
patience = 4

[files]
synth = "build/fme_top/1_synth.v"
odb   = "build/fme_top/9_final.odb"
gds   = "build/fme_top/9_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fme_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fme_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Ports the specification's limits leave to the project
# ----------------------------------------------------------------------------

# axi_phase is registered once on clk right at the pin, so it gets the same
# budget as the integer search's links.
[[timing.port]]
name      = "axi_phase"
modes     = ["func"]
input_ns  = [0.0, 0.35]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# The clock and the resets come from the SoC's own buffers.
[[timing.port]]
name      = ["clk", "rst_n", "axi_rst_n"]
driver    = "BUFx2_ASAP7_75t_R"

# Scan pins in func: scan_en holds every flop on its data input, but the scan
# inputs still reach the first flop of each chain, so they keep a bound.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Functional ports in shift keep their functional budgets, so that one set of
# constraints serves both modes at the boundary.
[[timing.port]]
name      = ["pix_*", "cost_*", "sv_*", "axi_phase"]
modes     = ["shift"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["res_*", "nbr_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Scan data in shift: the tester's strobe sits in the middle of the 10 ns period.
[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Macros and the hardened partition
# ----------------------------------------------------------------------------

[[macro]]
name = "fme_refine"
lef  = "build/fme_refine/views/fme_refine.lef"
gds  = "build/fme_refine/9_final.gds"
lib  = { slow = "build/fme_refine/views/fme_refine_ss.lib", typical = "build/fme_refine/views/fme_refine_tt.lib", fast = "build/fme_refine/views/fme_refine_ff.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan, resets and crossings
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "both resets are asynchronous at the port and pass two-flop synchronizers on clk"
