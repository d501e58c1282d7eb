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
# inputs still reach the first flop of each chain, so they keep a bound. The
# top's scan wiring takes 0.25 ns and the partitions 0.35 ns of the rest.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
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
# Power
# ----------------------------------------------------------------------------

# The SoC's bumps feed the M9 straps over each pad's footprint, so sign-off
# feeds the grid at those points only and never along every strap.
[power]
# begin feed points (written by flow/top/power_sources.py from pdn.tcl's list)
sources.VDD = [
  ["M9", 30.600, 19.000],
  ["M9", 30.600, 23.000],
  ["M9", 30.600, 27.000],
  ["M9", 30.600, 31.000],
  ["M9", 25.000, 19.000],
  ["M9", 25.000, 23.000],
  ["M9", 25.000, 27.000],
  ["M9", 25.000, 31.000],
  ["M9", 19.400, 19.000],
  ["M9", 19.400, 23.000],
  ["M9", 19.400, 27.000],
  ["M9", 19.400, 31.000],
  ["M9", 30.600, 69.000],
  ["M9", 30.600, 73.000],
  ["M9", 30.600, 77.000],
  ["M9", 30.600, 81.000],
  ["M9", 25.000, 69.000],
  ["M9", 25.000, 73.000],
  ["M9", 25.000, 77.000],
  ["M9", 25.000, 81.000],
  ["M9", 19.400, 69.000],
  ["M9", 19.400, 73.000],
  ["M9", 19.400, 77.000],
  ["M9", 19.400, 81.000],
  ["M9", 30.600, 119.000],
  ["M9", 30.600, 123.000],
  ["M9", 30.600, 127.000],
  ["M9", 30.600, 131.000],
  ["M9", 25.000, 119.000],
  ["M9", 25.000, 123.000],
  ["M9", 25.000, 127.000],
  ["M9", 25.000, 131.000],
  ["M9", 19.400, 119.000],
  ["M9", 19.400, 123.000],
  ["M9", 19.400, 127.000],
  ["M9", 19.400, 131.000],
  ["M9", 30.600, 169.000],
  ["M9", 30.600, 173.000],
  ["M9", 30.600, 177.000],
  ["M9", 30.600, 181.000],
  ["M9", 25.000, 169.000],
  ["M9", 25.000, 173.000],
  ["M9", 25.000, 177.000],
  ["M9", 25.000, 181.000],
  ["M9", 19.400, 169.000],
  ["M9", 19.400, 173.000],
  ["M9", 19.400, 177.000],
  ["M9", 19.400, 181.000],
  ["M9", 30.600, 219.000],
  ["M9", 30.600, 223.000],
  ["M9", 30.600, 227.000],
  ["M9", 30.600, 231.000],
  ["M9", 25.000, 219.000],
  ["M9", 25.000, 223.000],
  ["M9", 25.000, 227.000],
  ["M9", 25.000, 231.000],
  ["M9", 19.400, 219.000],
  ["M9", 19.400, 223.000],
  ["M9", 19.400, 227.000],
  ["M9", 19.400, 231.000],
  ["M9", 30.600, 269.000],
  ["M9", 30.600, 273.000],
  ["M9", 30.600, 277.000],
  ["M9", 30.600, 281.000],
  ["M9", 25.000, 269.000],
  ["M9", 25.000, 273.000],
  ["M9", 25.000, 277.000],
  ["M9", 25.000, 281.000],
  ["M9", 19.400, 269.000],
  ["M9", 19.400, 273.000],
  ["M9", 19.400, 277.000],
  ["M9", 19.400, 281.000],
  ["M9", 30.600, 319.000],
  ["M9", 30.600, 323.000],
  ["M9", 30.600, 327.000],
  ["M9", 30.600, 331.000],
  ["M9", 25.000, 319.000],
  ["M9", 25.000, 323.000],
  ["M9", 25.000, 327.000],
  ["M9", 25.000, 331.000],
  ["M9", 19.400, 319.000],
  ["M9", 19.400, 323.000],
  ["M9", 19.400, 327.000],
  ["M9", 19.400, 331.000],
  ["M9", 30.600, 369.000],
  ["M9", 30.600, 373.000],
  ["M9", 30.600, 377.000],
  ["M9", 30.600, 381.000],
  ["M9", 25.000, 369.000],
  ["M9", 25.000, 373.000],
  ["M9", 25.000, 377.000],
  ["M9", 25.000, 381.000],
  ["M9", 19.400, 369.000],
  ["M9", 19.400, 373.000],
  ["M9", 19.400, 377.000],
  ["M9", 19.400, 381.000],
  ["M9", 30.600, 419.000],
  ["M9", 30.600, 423.000],
  ["M9", 30.600, 427.000],
  ["M9", 30.600, 431.000],
  ["M9", 25.000, 419.000],
  ["M9", 25.000, 423.000],
  ["M9", 25.000, 427.000],
  ["M9", 25.000, 431.000],
  ["M9", 19.400, 419.000],
  ["M9", 19.400, 423.000],
  ["M9", 19.400, 427.000],
  ["M9", 19.400, 431.000],
  ["M9", 81.000, 19.000],
  ["M9", 81.000, 23.000],
  ["M9", 81.000, 27.000],
  ["M9", 81.000, 31.000],
  ["M9", 75.400, 19.000],
  ["M9", 75.400, 23.000],
  ["M9", 75.400, 27.000],
  ["M9", 75.400, 31.000],
  ["M9", 69.800, 19.000],
  ["M9", 69.800, 23.000],
  ["M9", 69.800, 27.000],
  ["M9", 69.800, 31.000],
  ["M9", 81.000, 69.000],
  ["M9", 81.000, 73.000],
  ["M9", 81.000, 77.000],
  ["M9", 81.000, 81.000],
  ["M9", 75.400, 69.000],
  ["M9", 75.400, 73.000],
  ["M9", 75.400, 77.000],
  ["M9", 75.400, 81.000],
  ["M9", 69.800, 69.000],
  ["M9", 69.800, 73.000],
  ["M9", 69.800, 77.000],
  ["M9", 69.800, 81.000],
  ["M9", 81.000, 119.000],
  ["M9", 81.000, 123.000],
  ["M9", 81.000, 127.000],
  ["M9", 81.000, 131.000],
  ["M9", 75.400, 119.000],
  ["M9", 75.400, 123.000],
  ["M9", 75.400, 127.000],
  ["M9", 75.400, 131.000],
  ["M9", 69.800, 119.000],
  ["M9", 69.800, 123.000],
  ["M9", 69.800, 127.000],
  ["M9", 69.800, 131.000],
  ["M9", 81.000, 169.000],
  ["M9", 81.000, 173.000],
  ["M9", 81.000, 177.000],
  ["M9", 81.000, 181.000],
  ["M9", 75.400, 169.000],
  ["M9", 75.400, 173.000],
  ["M9", 75.400, 177.000],
  ["M9", 75.400, 181.000],
  ["M9", 69.800, 169.000],
  ["M9", 69.800, 173.000],
  ["M9", 69.800, 177.000],
  ["M9", 69.800, 181.000],
  ["M9", 81.000, 219.000],
  ["M9", 81.000, 223.000],
  ["M9", 81.000, 227.000],
  ["M9", 81.000, 231.000],
  ["M9", 75.400, 219.000],
  ["M9", 75.400, 223.000],
  ["M9", 75.400, 227.000],
  ["M9", 75.400, 231.000],
  ["M9", 69.800, 219.000],
  ["M9", 69.800, 223.000],
  ["M9", 69.800, 227.000],
  ["M9", 69.800, 231.000],
  ["M9", 81.000, 269.000],
  ["M9", 81.000, 273.000],
  ["M9", 81.000, 277.000],
  ["M9", 81.000, 281.000],
  ["M9", 75.400, 269.000],
  ["M9", 75.400, 273.000],
  ["M9", 75.400, 277.000],
  ["M9", 75.400, 281.000],
  ["M9", 69.800, 269.000],
  ["M9", 69.800, 273.000],
  ["M9", 69.800, 277.000],
  ["M9", 69.800, 281.000],
  ["M9", 81.000, 319.000],
  ["M9", 81.000, 323.000],
  ["M9", 81.000, 327.000],
  ["M9", 81.000, 331.000],
  ["M9", 75.400, 319.000],
  ["M9", 75.400, 323.000],
  ["M9", 75.400, 327.000],
  ["M9", 75.400, 331.000],
  ["M9", 69.800, 319.000],
  ["M9", 69.800, 323.000],
  ["M9", 69.800, 327.000],
  ["M9", 69.800, 331.000],
  ["M9", 81.000, 369.000],
  ["M9", 81.000, 373.000],
  ["M9", 81.000, 377.000],
  ["M9", 81.000, 381.000],
  ["M9", 75.400, 369.000],
  ["M9", 75.400, 373.000],
  ["M9", 75.400, 377.000],
  ["M9", 75.400, 381.000],
  ["M9", 69.800, 369.000],
  ["M9", 69.800, 373.000],
  ["M9", 69.800, 377.000],
  ["M9", 69.800, 381.000],
  ["M9", 81.000, 419.000],
  ["M9", 81.000, 423.000],
  ["M9", 81.000, 427.000],
  ["M9", 81.000, 431.000],
  ["M9", 75.400, 419.000],
  ["M9", 75.400, 423.000],
  ["M9", 75.400, 427.000],
  ["M9", 75.400, 431.000],
  ["M9", 69.800, 419.000],
  ["M9", 69.800, 423.000],
  ["M9", 69.800, 427.000],
  ["M9", 69.800, 431.000],
  ["M9", 131.400, 19.000],
  ["M9", 131.400, 23.000],
  ["M9", 131.400, 27.000],
  ["M9", 131.400, 31.000],
  ["M9", 125.800, 19.000],
  ["M9", 125.800, 23.000],
  ["M9", 125.800, 27.000],
  ["M9", 125.800, 31.000],
  ["M9", 120.200, 19.000],
  ["M9", 120.200, 23.000],
  ["M9", 120.200, 27.000],
  ["M9", 120.200, 31.000],
  ["M9", 131.400, 69.000],
  ["M9", 131.400, 73.000],
  ["M9", 131.400, 77.000],
  ["M9", 131.400, 81.000],
  ["M9", 125.800, 69.000],
  ["M9", 125.800, 73.000],
  ["M9", 125.800, 77.000],
  ["M9", 125.800, 81.000],
  ["M9", 120.200, 69.000],
  ["M9", 120.200, 73.000],
  ["M9", 120.200, 77.000],
  ["M9", 120.200, 81.000],
  ["M9", 131.400, 119.000],
  ["M9", 131.400, 123.000],
  ["M9", 131.400, 127.000],
  ["M9", 131.400, 131.000],
  ["M9", 125.800, 119.000],
  ["M9", 125.800, 123.000],
  ["M9", 125.800, 127.000],
  ["M9", 125.800, 131.000],
  ["M9", 120.200, 119.000],
  ["M9", 120.200, 123.000],
  ["M9", 120.200, 127.000],
  ["M9", 120.200, 131.000],
  ["M9", 131.400, 169.000],
  ["M9", 131.400, 173.000],
  ["M9", 131.400, 177.000],
  ["M9", 131.400, 181.000],
  ["M9", 125.800, 169.000],
  ["M9", 125.800, 173.000],
  ["M9", 125.800, 177.000],
  ["M9", 125.800, 181.000],
  ["M9", 120.200, 169.000],
  ["M9", 120.200, 173.000],
  ["M9", 120.200, 177.000],
  ["M9", 120.200, 181.000],
  ["M9", 131.400, 219.000],
  ["M9", 131.400, 223.000],
  ["M9", 131.400, 227.000],
  ["M9", 131.400, 231.000],
  ["M9", 125.800, 219.000],
  ["M9", 125.800, 223.000],
  ["M9", 125.800, 227.000],
  ["M9", 125.800, 231.000],
  ["M9", 120.200, 219.000],
  ["M9", 120.200, 223.000],
  ["M9", 120.200, 227.000],
  ["M9", 120.200, 231.000],
  ["M9", 131.400, 269.000],
  ["M9", 131.400, 273.000],
  ["M9", 131.400, 277.000],
  ["M9", 131.400, 281.000],
  ["M9", 125.800, 269.000],
  ["M9", 125.800, 273.000],
  ["M9", 125.800, 277.000],
  ["M9", 125.800, 281.000],
  ["M9", 120.200, 269.000],
  ["M9", 120.200, 273.000],
  ["M9", 120.200, 277.000],
  ["M9", 120.200, 281.000],
  ["M9", 131.400, 319.000],
  ["M9", 131.400, 323.000],
  ["M9", 131.400, 327.000],
  ["M9", 131.400, 331.000],
  ["M9", 125.800, 319.000],
  ["M9", 125.800, 323.000],
  ["M9", 125.800, 327.000],
  ["M9", 125.800, 331.000],
  ["M9", 120.200, 319.000],
  ["M9", 120.200, 323.000],
  ["M9", 120.200, 327.000],
  ["M9", 120.200, 331.000],
  ["M9", 131.400, 369.000],
  ["M9", 131.400, 373.000],
  ["M9", 131.400, 377.000],
  ["M9", 131.400, 381.000],
  ["M9", 125.800, 369.000],
  ["M9", 125.800, 373.000],
  ["M9", 125.800, 377.000],
  ["M9", 125.800, 381.000],
  ["M9", 120.200, 369.000],
  ["M9", 120.200, 373.000],
  ["M9", 120.200, 377.000],
  ["M9", 120.200, 381.000],
  ["M9", 131.400, 419.000],
  ["M9", 131.400, 423.000],
  ["M9", 131.400, 427.000],
  ["M9", 131.400, 431.000],
  ["M9", 125.800, 419.000],
  ["M9", 125.800, 423.000],
  ["M9", 125.800, 427.000],
  ["M9", 125.800, 431.000],
  ["M9", 120.200, 419.000],
  ["M9", 120.200, 423.000],
  ["M9", 120.200, 427.000],
  ["M9", 120.200, 431.000],
  ["M9", 181.800, 19.000],
  ["M9", 181.800, 23.000],
  ["M9", 181.800, 27.000],
  ["M9", 181.800, 31.000],
  ["M9", 176.200, 19.000],
  ["M9", 176.200, 23.000],
  ["M9", 176.200, 27.000],
  ["M9", 176.200, 31.000],
  ["M9", 170.600, 19.000],
  ["M9", 170.600, 23.000],
  ["M9", 170.600, 27.000],
  ["M9", 170.600, 31.000],
  ["M9", 181.800, 69.000],
  ["M9", 181.800, 73.000],
  ["M9", 181.800, 77.000],
  ["M9", 181.800, 81.000],
  ["M9", 176.200, 69.000],
  ["M9", 176.200, 73.000],
  ["M9", 176.200, 77.000],
  ["M9", 176.200, 81.000],
  ["M9", 170.600, 69.000],
  ["M9", 170.600, 73.000],
  ["M9", 170.600, 77.000],
  ["M9", 170.600, 81.000],
  ["M9", 181.800, 119.000],
  ["M9", 181.800, 123.000],
  ["M9", 181.800, 127.000],
  ["M9", 181.800, 131.000],
  ["M9", 176.200, 119.000],
  ["M9", 176.200, 123.000],
  ["M9", 176.200, 127.000],
  ["M9", 176.200, 131.000],
  ["M9", 170.600, 119.000],
  ["M9", 170.600, 123.000],
  ["M9", 170.600, 127.000],
  ["M9", 170.600, 131.000],
  ["M9", 181.800, 169.000],
  ["M9", 181.800, 173.000],
  ["M9", 181.800, 177.000],
  ["M9", 181.800, 181.000],
  ["M9", 176.200, 169.000],
  ["M9", 176.200, 173.000],
  ["M9", 176.200, 177.000],
  ["M9", 176.200, 181.000],
  ["M9", 170.600, 169.000],
  ["M9", 170.600, 173.000],
  ["M9", 170.600, 177.000],
  ["M9", 170.600, 181.000],
  ["M9", 181.800, 219.000],
  ["M9", 181.800, 223.000],
  ["M9", 181.800, 227.000],
  ["M9", 181.800, 231.000],
  ["M9", 176.200, 219.000],
  ["M9", 176.200, 223.000],
  ["M9", 176.200, 227.000],
  ["M9", 176.200, 231.000],
  ["M9", 170.600, 219.000],
  ["M9", 170.600, 223.000],
  ["M9", 170.600, 227.000],
  ["M9", 170.600, 231.000],
  ["M9", 181.800, 269.000],
  ["M9", 181.800, 273.000],
  ["M9", 181.800, 277.000],
  ["M9", 181.800, 281.000],
  ["M9", 176.200, 269.000],
  ["M9", 176.200, 273.000],
  ["M9", 176.200, 277.000],
  ["M9", 176.200, 281.000],
  ["M9", 170.600, 269.000],
  ["M9", 170.600, 273.000],
  ["M9", 170.600, 277.000],
  ["M9", 170.600, 281.000],
  ["M9", 181.800, 319.000],
  ["M9", 181.800, 323.000],
  ["M9", 181.800, 327.000],
  ["M9", 181.800, 331.000],
  ["M9", 176.200, 319.000],
  ["M9", 176.200, 323.000],
  ["M9", 176.200, 327.000],
  ["M9", 176.200, 331.000],
  ["M9", 170.600, 319.000],
  ["M9", 170.600, 323.000],
  ["M9", 170.600, 327.000],
  ["M9", 170.600, 331.000],
  ["M9", 181.800, 369.000],
  ["M9", 181.800, 373.000],
  ["M9", 181.800, 377.000],
  ["M9", 181.800, 381.000],
  ["M9", 176.200, 369.000],
  ["M9", 176.200, 373.000],
  ["M9", 176.200, 377.000],
  ["M9", 176.200, 381.000],
  ["M9", 170.600, 369.000],
  ["M9", 170.600, 373.000],
  ["M9", 170.600, 377.000],
  ["M9", 170.600, 381.000],
  ["M9", 181.800, 419.000],
  ["M9", 181.800, 423.000],
  ["M9", 181.800, 427.000],
  ["M9", 181.800, 431.000],
  ["M9", 176.200, 419.000],
  ["M9", 176.200, 423.000],
  ["M9", 176.200, 427.000],
  ["M9", 176.200, 431.000],
  ["M9", 170.600, 419.000],
  ["M9", 170.600, 423.000],
  ["M9", 170.600, 427.000],
  ["M9", 170.600, 431.000],
  ["M9", 232.200, 19.000],
  ["M9", 232.200, 23.000],
  ["M9", 232.200, 27.000],
  ["M9", 232.200, 31.000],
  ["M9", 226.600, 19.000],
  ["M9", 226.600, 23.000],
  ["M9", 226.600, 27.000],
  ["M9", 226.600, 31.000],
  ["M9", 221.000, 19.000],
  ["M9", 221.000, 23.000],
  ["M9", 221.000, 27.000],
  ["M9", 221.000, 31.000],
  ["M9", 232.200, 69.000],
  ["M9", 232.200, 73.000],
  ["M9", 232.200, 77.000],
  ["M9", 232.200, 81.000],
  ["M9", 226.600, 69.000],
  ["M9", 226.600, 73.000],
  ["M9", 226.600, 77.000],
  ["M9", 226.600, 81.000],
  ["M9", 221.000, 69.000],
  ["M9", 221.000, 73.000],
  ["M9", 221.000, 77.000],
  ["M9", 221.000, 81.000],
  ["M9", 232.200, 119.000],
  ["M9", 232.200, 123.000],
  ["M9", 232.200, 127.000],
  ["M9", 232.200, 131.000],
  ["M9", 226.600, 119.000],
  ["M9", 226.600, 123.000],
  ["M9", 226.600, 127.000],
  ["M9", 226.600, 131.000],
  ["M9", 221.000, 119.000],
  ["M9", 221.000, 123.000],
  ["M9", 221.000, 127.000],
  ["M9", 221.000, 131.000],
  ["M9", 282.600, 19.000],
  ["M9", 282.600, 23.000],
  ["M9", 282.600, 27.000],
  ["M9", 282.600, 31.000],
  ["M9", 277.000, 19.000],
  ["M9", 277.000, 23.000],
  ["M9", 277.000, 27.000],
  ["M9", 277.000, 31.000],
  ["M9", 271.400, 19.000],
  ["M9", 271.400, 23.000],
  ["M9", 271.400, 27.000],
  ["M9", 271.400, 31.000],
  ["M9", 282.600, 69.000],
  ["M9", 282.600, 73.000],
  ["M9", 282.600, 77.000],
  ["M9", 282.600, 81.000],
  ["M9", 277.000, 69.000],
  ["M9", 277.000, 73.000],
  ["M9", 277.000, 77.000],
  ["M9", 277.000, 81.000],
  ["M9", 271.400, 69.000],
  ["M9", 271.400, 73.000],
  ["M9", 271.400, 77.000],
  ["M9", 271.400, 81.000],
  ["M9", 282.600, 119.000],
  ["M9", 282.600, 123.000],
  ["M9", 282.600, 127.000],
  ["M9", 282.600, 131.000],
  ["M9", 277.000, 119.000],
  ["M9", 277.000, 123.000],
  ["M9", 277.000, 127.000],
  ["M9", 277.000, 131.000],
  ["M9", 271.400, 119.000],
  ["M9", 271.400, 123.000],
  ["M9", 271.400, 127.000],
  ["M9", 271.400, 131.000],
  ["M9", 333.000, 19.000],
  ["M9", 333.000, 23.000],
  ["M9", 333.000, 27.000],
  ["M9", 333.000, 31.000],
  ["M9", 327.400, 19.000],
  ["M9", 327.400, 23.000],
  ["M9", 327.400, 27.000],
  ["M9", 327.400, 31.000],
  ["M9", 321.800, 19.000],
  ["M9", 321.800, 23.000],
  ["M9", 321.800, 27.000],
  ["M9", 321.800, 31.000],
  ["M9", 333.000, 69.000],
  ["M9", 333.000, 73.000],
  ["M9", 333.000, 77.000],
  ["M9", 333.000, 81.000],
  ["M9", 327.400, 69.000],
  ["M9", 327.400, 73.000],
  ["M9", 327.400, 77.000],
  ["M9", 327.400, 81.000],
  ["M9", 321.800, 69.000],
  ["M9", 321.800, 73.000],
  ["M9", 321.800, 77.000],
  ["M9", 321.800, 81.000],
  ["M9", 333.000, 119.000],
  ["M9", 333.000, 123.000],
  ["M9", 333.000, 127.000],
  ["M9", 333.000, 131.000],
  ["M9", 327.400, 119.000],
  ["M9", 327.400, 123.000],
  ["M9", 327.400, 127.000],
  ["M9", 327.400, 131.000],
  ["M9", 321.800, 119.000],
  ["M9", 321.800, 123.000],
  ["M9", 321.800, 127.000],
  ["M9", 321.800, 131.000],
  ["M9", 377.800, 19.000],
  ["M9", 377.800, 23.000],
  ["M9", 377.800, 27.000],
  ["M9", 377.800, 31.000],
  ["M9", 372.200, 19.000],
  ["M9", 372.200, 23.000],
  ["M9", 372.200, 27.000],
  ["M9", 372.200, 31.000],
  ["M9", 377.800, 69.000],
  ["M9", 377.800, 73.000],
  ["M9", 377.800, 77.000],
  ["M9", 377.800, 81.000],
  ["M9", 372.200, 69.000],
  ["M9", 372.200, 73.000],
  ["M9", 372.200, 77.000],
  ["M9", 372.200, 81.000],
  ["M9", 377.800, 119.000],
  ["M9", 377.800, 123.000],
  ["M9", 377.800, 127.000],
  ["M9", 377.800, 131.000],
  ["M9", 372.200, 119.000],
  ["M9", 372.200, 123.000],
  ["M9", 372.200, 127.000],
  ["M9", 372.200, 131.000],
]
sources.VSS = [
  ["M9", 5.400, 6.300],
  ["M9", 5.400, 44.000],
  ["M9", 5.400, 48.000],
  ["M9", 5.400, 52.000],
  ["M9", 5.400, 56.000],
  ["M9", 5.400, 94.000],
  ["M9", 5.400, 98.000],
  ["M9", 5.400, 102.000],
  ["M9", 5.400, 106.000],
  ["M9", 5.400, 144.000],
  ["M9", 5.400, 148.000],
  ["M9", 5.400, 152.000],
  ["M9", 5.400, 156.000],
  ["M9", 5.400, 194.000],
  ["M9", 5.400, 198.000],
  ["M9", 5.400, 202.000],
  ["M9", 5.400, 206.000],
  ["M9", 5.400, 244.000],
  ["M9", 5.400, 248.000],
  ["M9", 5.400, 252.000],
  ["M9", 5.400, 256.000],
  ["M9", 5.400, 294.000],
  ["M9", 5.400, 298.000],
  ["M9", 5.400, 302.000],
  ["M9", 5.400, 306.000],
  ["M9", 5.400, 344.000],
  ["M9", 5.400, 348.000],
  ["M9", 5.400, 352.000],
  ["M9", 5.400, 356.000],
  ["M9", 5.400, 394.000],
  ["M9", 5.400, 398.000],
  ["M9", 5.400, 402.000],
  ["M9", 5.400, 406.000],
  ["M9", 5.400, 444.000],
  ["M9", 5.400, 448.000],
  ["M9", 5.400, 452.000],
  ["M9", 5.400, 456.000],
  ["M9", 55.800, 6.300],
  ["M9", 50.200, 6.300],
  ["M9", 44.600, 6.300],
  ["M9", 55.800, 44.000],
  ["M9", 55.800, 48.000],
  ["M9", 55.800, 52.000],
  ["M9", 55.800, 56.000],
  ["M9", 50.200, 44.000],
  ["M9", 50.200, 48.000],
  ["M9", 50.200, 52.000],
  ["M9", 50.200, 56.000],
  ["M9", 44.600, 44.000],
  ["M9", 44.600, 48.000],
  ["M9", 44.600, 52.000],
  ["M9", 44.600, 56.000],
  ["M9", 55.800, 94.000],
  ["M9", 55.800, 98.000],
  ["M9", 55.800, 102.000],
  ["M9", 55.800, 106.000],
  ["M9", 50.200, 94.000],
  ["M9", 50.200, 98.000],
  ["M9", 50.200, 102.000],
  ["M9", 50.200, 106.000],
  ["M9", 44.600, 94.000],
  ["M9", 44.600, 98.000],
  ["M9", 44.600, 102.000],
  ["M9", 44.600, 106.000],
  ["M9", 55.800, 144.000],
  ["M9", 55.800, 148.000],
  ["M9", 55.800, 152.000],
  ["M9", 55.800, 156.000],
  ["M9", 50.200, 144.000],
  ["M9", 50.200, 148.000],
  ["M9", 50.200, 152.000],
  ["M9", 50.200, 156.000],
  ["M9", 44.600, 144.000],
  ["M9", 44.600, 148.000],
  ["M9", 44.600, 152.000],
  ["M9", 44.600, 156.000],
  ["M9", 55.800, 194.000],
  ["M9", 55.800, 198.000],
  ["M9", 55.800, 202.000],
  ["M9", 55.800, 206.000],
  ["M9", 50.200, 194.000],
  ["M9", 50.200, 198.000],
  ["M9", 50.200, 202.000],
  ["M9", 50.200, 206.000],
  ["M9", 44.600, 194.000],
  ["M9", 44.600, 198.000],
  ["M9", 44.600, 202.000],
  ["M9", 44.600, 206.000],
  ["M9", 55.800, 244.000],
  ["M9", 55.800, 248.000],
  ["M9", 55.800, 252.000],
  ["M9", 55.800, 256.000],
  ["M9", 50.200, 244.000],
  ["M9", 50.200, 248.000],
  ["M9", 50.200, 252.000],
  ["M9", 50.200, 256.000],
  ["M9", 44.600, 244.000],
  ["M9", 44.600, 248.000],
  ["M9", 44.600, 252.000],
  ["M9", 44.600, 256.000],
  ["M9", 55.800, 294.000],
  ["M9", 55.800, 298.000],
  ["M9", 55.800, 302.000],
  ["M9", 55.800, 306.000],
  ["M9", 50.200, 294.000],
  ["M9", 50.200, 298.000],
  ["M9", 50.200, 302.000],
  ["M9", 50.200, 306.000],
  ["M9", 44.600, 294.000],
  ["M9", 44.600, 298.000],
  ["M9", 44.600, 302.000],
  ["M9", 44.600, 306.000],
  ["M9", 55.800, 344.000],
  ["M9", 55.800, 348.000],
  ["M9", 55.800, 352.000],
  ["M9", 55.800, 356.000],
  ["M9", 50.200, 344.000],
  ["M9", 50.200, 348.000],
  ["M9", 50.200, 352.000],
  ["M9", 50.200, 356.000],
  ["M9", 44.600, 344.000],
  ["M9", 44.600, 348.000],
  ["M9", 44.600, 352.000],
  ["M9", 44.600, 356.000],
  ["M9", 55.800, 394.000],
  ["M9", 55.800, 398.000],
  ["M9", 55.800, 402.000],
  ["M9", 55.800, 406.000],
  ["M9", 50.200, 394.000],
  ["M9", 50.200, 398.000],
  ["M9", 50.200, 402.000],
  ["M9", 50.200, 406.000],
  ["M9", 44.600, 394.000],
  ["M9", 44.600, 398.000],
  ["M9", 44.600, 402.000],
  ["M9", 44.600, 406.000],
  ["M9", 55.800, 444.000],
  ["M9", 55.800, 448.000],
  ["M9", 55.800, 452.000],
  ["M9", 55.800, 456.000],
  ["M9", 50.200, 444.000],
  ["M9", 50.200, 448.000],
  ["M9", 50.200, 452.000],
  ["M9", 50.200, 456.000],
  ["M9", 44.600, 444.000],
  ["M9", 44.600, 448.000],
  ["M9", 44.600, 452.000],
  ["M9", 44.600, 456.000],
  ["M9", 106.200, 6.300],
  ["M9", 100.600, 6.300],
  ["M9", 95.000, 6.300],
  ["M9", 106.200, 44.000],
  ["M9", 106.200, 48.000],
  ["M9", 106.200, 52.000],
  ["M9", 106.200, 56.000],
  ["M9", 100.600, 44.000],
  ["M9", 100.600, 48.000],
  ["M9", 100.600, 52.000],
  ["M9", 100.600, 56.000],
  ["M9", 95.000, 44.000],
  ["M9", 95.000, 48.000],
  ["M9", 95.000, 52.000],
  ["M9", 95.000, 56.000],
  ["M9", 106.200, 94.000],
  ["M9", 106.200, 98.000],
  ["M9", 106.200, 102.000],
  ["M9", 106.200, 106.000],
  ["M9", 100.600, 94.000],
  ["M9", 100.600, 98.000],
  ["M9", 100.600, 102.000],
  ["M9", 100.600, 106.000],
  ["M9", 95.000, 94.000],
  ["M9", 95.000, 98.000],
  ["M9", 95.000, 102.000],
  ["M9", 95.000, 106.000],
  ["M9", 106.200, 144.000],
  ["M9", 106.200, 148.000],
  ["M9", 106.200, 152.000],
  ["M9", 106.200, 156.000],
  ["M9", 100.600, 144.000],
  ["M9", 100.600, 148.000],
  ["M9", 100.600, 152.000],
  ["M9", 100.600, 156.000],
  ["M9", 95.000, 144.000],
  ["M9", 95.000, 148.000],
  ["M9", 95.000, 152.000],
  ["M9", 95.000, 156.000],
  ["M9", 106.200, 194.000],
  ["M9", 106.200, 198.000],
  ["M9", 106.200, 202.000],
  ["M9", 106.200, 206.000],
  ["M9", 100.600, 194.000],
  ["M9", 100.600, 198.000],
  ["M9", 100.600, 202.000],
  ["M9", 100.600, 206.000],
  ["M9", 95.000, 194.000],
  ["M9", 95.000, 198.000],
  ["M9", 95.000, 202.000],
  ["M9", 95.000, 206.000],
  ["M9", 106.200, 244.000],
  ["M9", 106.200, 248.000],
  ["M9", 106.200, 252.000],
  ["M9", 106.200, 256.000],
  ["M9", 100.600, 244.000],
  ["M9", 100.600, 248.000],
  ["M9", 100.600, 252.000],
  ["M9", 100.600, 256.000],
  ["M9", 95.000, 244.000],
  ["M9", 95.000, 248.000],
  ["M9", 95.000, 252.000],
  ["M9", 95.000, 256.000],
  ["M9", 106.200, 294.000],
  ["M9", 106.200, 298.000],
  ["M9", 106.200, 302.000],
  ["M9", 106.200, 306.000],
  ["M9", 100.600, 294.000],
  ["M9", 100.600, 298.000],
  ["M9", 100.600, 302.000],
  ["M9", 100.600, 306.000],
  ["M9", 95.000, 294.000],
  ["M9", 95.000, 298.000],
  ["M9", 95.000, 302.000],
  ["M9", 95.000, 306.000],
  ["M9", 106.200, 344.000],
  ["M9", 106.200, 348.000],
  ["M9", 106.200, 352.000],
  ["M9", 106.200, 356.000],
  ["M9", 100.600, 344.000],
  ["M9", 100.600, 348.000],
  ["M9", 100.600, 352.000],
  ["M9", 100.600, 356.000],
  ["M9", 95.000, 344.000],
  ["M9", 95.000, 348.000],
  ["M9", 95.000, 352.000],
  ["M9", 95.000, 356.000],
  ["M9", 106.200, 394.000],
  ["M9", 106.200, 398.000],
  ["M9", 106.200, 402.000],
  ["M9", 106.200, 406.000],
  ["M9", 100.600, 394.000],
  ["M9", 100.600, 398.000],
  ["M9", 100.600, 402.000],
  ["M9", 100.600, 406.000],
  ["M9", 95.000, 394.000],
  ["M9", 95.000, 398.000],
  ["M9", 95.000, 402.000],
  ["M9", 95.000, 406.000],
  ["M9", 106.200, 444.000],
  ["M9", 106.200, 448.000],
  ["M9", 106.200, 452.000],
  ["M9", 106.200, 456.000],
  ["M9", 100.600, 444.000],
  ["M9", 100.600, 448.000],
  ["M9", 100.600, 452.000],
  ["M9", 100.600, 456.000],
  ["M9", 95.000, 444.000],
  ["M9", 95.000, 448.000],
  ["M9", 95.000, 452.000],
  ["M9", 95.000, 456.000],
  ["M9", 156.600, 6.300],
  ["M9", 151.000, 6.300],
  ["M9", 145.400, 6.300],
  ["M9", 156.600, 44.000],
  ["M9", 156.600, 48.000],
  ["M9", 156.600, 52.000],
  ["M9", 156.600, 56.000],
  ["M9", 151.000, 44.000],
  ["M9", 151.000, 48.000],
  ["M9", 151.000, 52.000],
  ["M9", 151.000, 56.000],
  ["M9", 145.400, 44.000],
  ["M9", 145.400, 48.000],
  ["M9", 145.400, 52.000],
  ["M9", 145.400, 56.000],
  ["M9", 156.600, 94.000],
  ["M9", 156.600, 98.000],
  ["M9", 156.600, 102.000],
  ["M9", 156.600, 106.000],
  ["M9", 151.000, 94.000],
  ["M9", 151.000, 98.000],
  ["M9", 151.000, 102.000],
  ["M9", 151.000, 106.000],
  ["M9", 145.400, 94.000],
  ["M9", 145.400, 98.000],
  ["M9", 145.400, 102.000],
  ["M9", 145.400, 106.000],
  ["M9", 156.600, 144.000],
  ["M9", 156.600, 148.000],
  ["M9", 156.600, 152.000],
  ["M9", 156.600, 156.000],
  ["M9", 151.000, 144.000],
  ["M9", 151.000, 148.000],
  ["M9", 151.000, 152.000],
  ["M9", 151.000, 156.000],
  ["M9", 145.400, 144.000],
  ["M9", 145.400, 148.000],
  ["M9", 145.400, 152.000],
  ["M9", 145.400, 156.000],
  ["M9", 156.600, 194.000],
  ["M9", 156.600, 198.000],
  ["M9", 156.600, 202.000],
  ["M9", 156.600, 206.000],
  ["M9", 151.000, 194.000],
  ["M9", 151.000, 198.000],
  ["M9", 151.000, 202.000],
  ["M9", 151.000, 206.000],
  ["M9", 145.400, 194.000],
  ["M9", 145.400, 198.000],
  ["M9", 145.400, 202.000],
  ["M9", 145.400, 206.000],
  ["M9", 156.600, 244.000],
  ["M9", 156.600, 248.000],
  ["M9", 156.600, 252.000],
  ["M9", 156.600, 256.000],
  ["M9", 151.000, 244.000],
  ["M9", 151.000, 248.000],
  ["M9", 151.000, 252.000],
  ["M9", 151.000, 256.000],
  ["M9", 145.400, 244.000],
  ["M9", 145.400, 248.000],
  ["M9", 145.400, 252.000],
  ["M9", 145.400, 256.000],
  ["M9", 156.600, 294.000],
  ["M9", 156.600, 298.000],
  ["M9", 156.600, 302.000],
  ["M9", 156.600, 306.000],
  ["M9", 151.000, 294.000],
  ["M9", 151.000, 298.000],
  ["M9", 151.000, 302.000],
  ["M9", 151.000, 306.000],
  ["M9", 145.400, 294.000],
  ["M9", 145.400, 298.000],
  ["M9", 145.400, 302.000],
  ["M9", 145.400, 306.000],
  ["M9", 156.600, 344.000],
  ["M9", 156.600, 348.000],
  ["M9", 156.600, 352.000],
  ["M9", 156.600, 356.000],
  ["M9", 151.000, 344.000],
  ["M9", 151.000, 348.000],
  ["M9", 151.000, 352.000],
  ["M9", 151.000, 356.000],
  ["M9", 145.400, 344.000],
  ["M9", 145.400, 348.000],
  ["M9", 145.400, 352.000],
  ["M9", 145.400, 356.000],
  ["M9", 156.600, 394.000],
  ["M9", 156.600, 398.000],
  ["M9", 156.600, 402.000],
  ["M9", 156.600, 406.000],
  ["M9", 151.000, 394.000],
  ["M9", 151.000, 398.000],
  ["M9", 151.000, 402.000],
  ["M9", 151.000, 406.000],
  ["M9", 145.400, 394.000],
  ["M9", 145.400, 398.000],
  ["M9", 145.400, 402.000],
  ["M9", 145.400, 406.000],
  ["M9", 156.600, 444.000],
  ["M9", 156.600, 448.000],
  ["M9", 156.600, 452.000],
  ["M9", 156.600, 456.000],
  ["M9", 151.000, 444.000],
  ["M9", 151.000, 448.000],
  ["M9", 151.000, 452.000],
  ["M9", 151.000, 456.000],
  ["M9", 145.400, 444.000],
  ["M9", 145.400, 448.000],
  ["M9", 145.400, 452.000],
  ["M9", 145.400, 456.000],
  ["M9", 207.000, 6.300],
  ["M9", 201.400, 6.300],
  ["M9", 195.800, 6.300],
  ["M9", 207.000, 44.000],
  ["M9", 207.000, 48.000],
  ["M9", 207.000, 52.000],
  ["M9", 207.000, 56.000],
  ["M9", 201.400, 44.000],
  ["M9", 201.400, 48.000],
  ["M9", 201.400, 52.000],
  ["M9", 201.400, 56.000],
  ["M9", 195.800, 44.000],
  ["M9", 195.800, 48.000],
  ["M9", 195.800, 52.000],
  ["M9", 195.800, 56.000],
  ["M9", 207.000, 94.000],
  ["M9", 207.000, 98.000],
  ["M9", 207.000, 102.000],
  ["M9", 207.000, 106.000],
  ["M9", 201.400, 94.000],
  ["M9", 201.400, 98.000],
  ["M9", 201.400, 102.000],
  ["M9", 201.400, 106.000],
  ["M9", 195.800, 94.000],
  ["M9", 195.800, 98.000],
  ["M9", 195.800, 102.000],
  ["M9", 195.800, 106.000],
  ["M9", 207.000, 144.450],
  ["M9", 207.000, 149.350],
  ["M9", 201.400, 144.450],
  ["M9", 201.400, 149.350],
  ["M9", 195.800, 144.000],
  ["M9", 195.800, 148.000],
  ["M9", 195.800, 152.000],
  ["M9", 195.800, 156.000],
  ["M9", 195.800, 194.000],
  ["M9", 195.800, 198.000],
  ["M9", 195.800, 202.000],
  ["M9", 195.800, 206.000],
  ["M9", 195.800, 244.000],
  ["M9", 195.800, 248.000],
  ["M9", 195.800, 252.000],
  ["M9", 195.800, 256.000],
  ["M9", 195.800, 294.000],
  ["M9", 195.800, 298.000],
  ["M9", 195.800, 302.000],
  ["M9", 195.800, 306.000],
  ["M9", 195.800, 344.000],
  ["M9", 195.800, 348.000],
  ["M9", 195.800, 352.000],
  ["M9", 195.800, 356.000],
  ["M9", 195.800, 394.000],
  ["M9", 195.800, 398.000],
  ["M9", 195.800, 402.000],
  ["M9", 195.800, 406.000],
  ["M9", 195.800, 444.000],
  ["M9", 195.800, 448.000],
  ["M9", 195.800, 452.000],
  ["M9", 195.800, 456.000],
  ["M9", 257.400, 6.300],
  ["M9", 251.800, 6.300],
  ["M9", 246.200, 6.300],
  ["M9", 257.400, 44.000],
  ["M9", 257.400, 48.000],
  ["M9", 257.400, 52.000],
  ["M9", 257.400, 56.000],
  ["M9", 251.800, 44.000],
  ["M9", 251.800, 48.000],
  ["M9", 251.800, 52.000],
  ["M9", 251.800, 56.000],
  ["M9", 246.200, 44.000],
  ["M9", 246.200, 48.000],
  ["M9", 246.200, 52.000],
  ["M9", 246.200, 56.000],
  ["M9", 257.400, 94.000],
  ["M9", 257.400, 98.000],
  ["M9", 257.400, 102.000],
  ["M9", 257.400, 106.000],
  ["M9", 251.800, 94.000],
  ["M9", 251.800, 98.000],
  ["M9", 251.800, 102.000],
  ["M9", 251.800, 106.000],
  ["M9", 246.200, 94.000],
  ["M9", 246.200, 98.000],
  ["M9", 246.200, 102.000],
  ["M9", 246.200, 106.000],
  ["M9", 257.400, 144.450],
  ["M9", 257.400, 149.350],
  ["M9", 251.800, 144.450],
  ["M9", 251.800, 149.350],
  ["M9", 246.200, 144.450],
  ["M9", 246.200, 149.350],
  ["M9", 307.800, 6.300],
  ["M9", 302.200, 6.300],
  ["M9", 296.600, 6.300],
  ["M9", 307.800, 44.000],
  ["M9", 307.800, 48.000],
  ["M9", 307.800, 52.000],
  ["M9", 307.800, 56.000],
  ["M9", 302.200, 44.000],
  ["M9", 302.200, 48.000],
  ["M9", 302.200, 52.000],
  ["M9", 302.200, 56.000],
  ["M9", 296.600, 44.000],
  ["M9", 296.600, 48.000],
  ["M9", 296.600, 52.000],
  ["M9", 296.600, 56.000],
  ["M9", 307.800, 94.000],
  ["M9", 307.800, 98.000],
  ["M9", 307.800, 102.000],
  ["M9", 307.800, 106.000],
  ["M9", 302.200, 94.000],
  ["M9", 302.200, 98.000],
  ["M9", 302.200, 102.000],
  ["M9", 302.200, 106.000],
  ["M9", 296.600, 94.000],
  ["M9", 296.600, 98.000],
  ["M9", 296.600, 102.000],
  ["M9", 296.600, 106.000],
  ["M9", 307.800, 144.450],
  ["M9", 307.800, 149.350],
  ["M9", 302.200, 144.450],
  ["M9", 302.200, 149.350],
  ["M9", 296.600, 144.450],
  ["M9", 296.600, 149.350],
  ["M9", 352.600, 6.300],
  ["M9", 347.000, 6.300],
  ["M9", 352.600, 44.000],
  ["M9", 352.600, 48.000],
  ["M9", 352.600, 52.000],
  ["M9", 352.600, 56.000],
  ["M9", 347.000, 44.000],
  ["M9", 347.000, 48.000],
  ["M9", 347.000, 52.000],
  ["M9", 347.000, 56.000],
  ["M9", 352.600, 94.000],
  ["M9", 352.600, 98.000],
  ["M9", 352.600, 102.000],
  ["M9", 352.600, 106.000],
  ["M9", 347.000, 94.000],
  ["M9", 347.000, 98.000],
  ["M9", 347.000, 102.000],
  ["M9", 347.000, 106.000],
  ["M9", 352.600, 144.450],
  ["M9", 352.600, 149.350],
  ["M9", 347.000, 144.450],
  ["M9", 347.000, 149.350],
  ["M9", 403.000, 6.300],
  ["M9", 397.400, 6.300],
  ["M9", 403.000, 44.000],
  ["M9", 403.000, 48.000],
  ["M9", 403.000, 52.000],
  ["M9", 403.000, 56.000],
  ["M9", 397.400, 44.000],
  ["M9", 397.400, 48.000],
  ["M9", 397.400, 52.000],
  ["M9", 397.400, 56.000],
  ["M9", 403.000, 94.000],
  ["M9", 403.000, 98.000],
  ["M9", 403.000, 102.000],
  ["M9", 403.000, 106.000],
  ["M9", 397.400, 94.000],
  ["M9", 397.400, 98.000],
  ["M9", 397.400, 102.000],
  ["M9", 397.400, 106.000],
  ["M9", 403.000, 144.450],
  ["M9", 403.000, 149.350],
  ["M9", 397.400, 144.450],
  ["M9", 397.400, 149.350],
]
# end feed points

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["sv_data[29]", "sv_data[30]", "sv_data[31]"]
reason = "bits 31:29 of a start-vector beat are 0 (interface, section 4)"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register port answers only OKAY and SLVERR (interface, section 10), and both codes have bit 0 low"

[[allow]]
what   = "unread_input"
names  = ["nbr_data[33]", "nbr_data[34]", "nbr_data[35]", "nbr_data[36]",
          "nbr_data[37]", "nbr_data[38]", "nbr_data[39]", "nbr_data[40]",
          "nbr_data[41]", "nbr_data[42]", "nbr_data[43]", "nbr_data[44]",
          "nbr_data[45]", "nbr_data[46]", "nbr_data[47]", "nbr_data[48]",
          "nbr_data[49]", "nbr_data[50]", "nbr_data[51]", "nbr_data[52]",
          "nbr_data[53]", "nbr_data[54]", "nbr_data[55]", "nbr_data[56]",
          "nbr_data[57]", "nbr_data[58]", "nbr_data[59]", "nbr_data[60]",
          "nbr_data[61]", "nbr_data[62]", "nbr_data[63]"]
reason = "bits 63:33 of a neighbour beat are 0 (interface, section 6)"

[[allow]]
what   = "unread_input"
names  = ["nbr_data[14]", "nbr_data[15]", "nbr_data[30]", "nbr_data[31]"]
reason = "vector components lie in -8192 to 8191 (interface, section 1), so bits 15:14 and 31:30 of a neighbour vector repeat bits 13 and 29"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awprot", "s_axi_arprot"]
reason = "the protection fields are ignored (interface, section 2)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]",
          "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]",
          "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]",
          "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]",
          "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]",
          "s_axi_wdata[31]"]
reason = "no register has a writable bit above bit 10, and unused bits ignore writes (interface, section 10)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "bytes 2 and 3 of every register hold no writable bit (interface, section 10), so their strobes select nothing"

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
