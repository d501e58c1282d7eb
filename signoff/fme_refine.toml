# ============================================================================
# fme_refine.toml   Sign-off configuration of the hardened partition
# ============================================================================

include = "signoff/fme_refine.limits.toml"
design  = "designs/fme_refine.json"

[files]
synth = "build/fme_refine/1_synth.v"
odb   = "build/fme_refine/9_final.odb"
gds   = "build/fme_refine/9_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fme_refine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fme_refine.shift.sdc"]

# ----------------------------------------------------------------------------
# Partition port budgets
# ----------------------------------------------------------------------------

# One set for all four copies (integration notes, section 8.2).
# Every functional port is registered at the pin, so 0.6 ns of the period
# belongs to the top side in both directions. Inputs may change 20 ps before
# the mean clock, and outputs hold 50 ps after it. The top drives each input
# from a BUFx2 through 15 fF of its wire and loads each output with 20 fF.
[[timing.port]]
name      = ["wr_*", "job_*", "out_*", "buf_*", "rst_n"]
modes     = ["func"]
input_ns  = [-0.020, 0.6]
output_ns = [-0.050, 0.6]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 20

# The clock comes from the top's tree.
[[timing.port]]
name      = "clk"
driver    = "BUFx2_ASAP7_75t_R"

# Scan pins in func: scan_en holds every flop on its data input, but the scan
# inputs still reach the first flop of each chain, so they keep a bound. The
# top's scan ports keep 0.4 ns and its scan wiring 0.25 ns.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [-0.020, 0.65]
output_ns = [-0.050, 0.65]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 20

# Functional ports in shift keep their functional budgets.
[[timing.port]]
name      = ["wr_*", "job_*", "out_*", "buf_*", "rst_n"]
modes     = ["shift"]
input_ns  = [-0.020, 0.6]
output_ns = [-0.050, 0.6]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 20

# Scan data in shift: the tester's strobe keeps 5.0 ns at the top's ports and
# the top's scan wiring 0.5 ns.
[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en"]
modes     = ["shift"]
input_ns  = [-0.020, 5.5]
output_ns = [-0.050, 5.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 20

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

# The top's memories, which the top-level testbench around the partition needs
[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["job_data[56]", "job_data[57]", "job_data[58]", "job_data[59]",
          "job_data[60]", "job_data[61]", "job_data[62]", "job_data[63]"]
reason = "no job beat uses bits 63:56 (interface, section 12.2), so the partition reads none of them"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"
