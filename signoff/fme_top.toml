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
# Power
# ----------------------------------------------------------------------------

# The SoC's bumps feed the M9 straps over each pad's footprint, so sign-off
# feeds the grid at those points only and never along every strap.
[power]
# begin feed points (written by flow/top/power_sources.py from pdn.tcl's list)
sources.VDD = [
  ["M9", 25.000, 19.000],
  ["M9", 25.000, 23.000],
  ["M9", 25.000, 27.000],
  ["M9", 25.000, 31.000],
  ["M9", 25.000, 69.000],
  ["M9", 25.000, 73.000],
  ["M9", 25.000, 77.000],
  ["M9", 25.000, 81.000],
  ["M9", 25.000, 119.000],
  ["M9", 25.000, 123.000],
  ["M9", 25.000, 127.000],
  ["M9", 25.000, 131.000],
  ["M9", 25.000, 169.000],
  ["M9", 25.000, 173.000],
  ["M9", 25.000, 177.000],
  ["M9", 25.000, 181.000],
  ["M9", 25.000, 219.000],
  ["M9", 25.000, 223.000],
  ["M9", 25.000, 227.000],
  ["M9", 25.000, 231.000],
  ["M9", 25.000, 269.000],
  ["M9", 25.000, 273.000],
  ["M9", 25.000, 277.000],
  ["M9", 25.000, 281.000],
  ["M9", 25.000, 319.000],
  ["M9", 25.000, 323.000],
  ["M9", 25.000, 327.000],
  ["M9", 25.000, 331.000],
  ["M9", 25.000, 369.000],
  ["M9", 25.000, 373.000],
  ["M9", 25.000, 377.000],
  ["M9", 25.000, 381.000],
  ["M9", 25.000, 419.000],
  ["M9", 25.000, 423.000],
  ["M9", 25.000, 427.000],
  ["M9", 25.000, 431.000],
  ["M9", 75.000, 19.000],
  ["M9", 75.000, 23.000],
  ["M9", 75.000, 27.000],
  ["M9", 75.000, 31.000],
  ["M9", 75.000, 69.000],
  ["M9", 75.000, 73.000],
  ["M9", 75.000, 77.000],
  ["M9", 75.000, 81.000],
  ["M9", 75.000, 119.000],
  ["M9", 75.000, 123.000],
  ["M9", 75.000, 127.000],
  ["M9", 75.000, 131.000],
  ["M9", 75.000, 169.000],
  ["M9", 75.000, 173.000],
  ["M9", 75.000, 177.000],
  ["M9", 75.000, 181.000],
  ["M9", 75.000, 219.000],
  ["M9", 75.000, 223.000],
  ["M9", 75.000, 227.000],
  ["M9", 75.000, 231.000],
  ["M9", 75.000, 269.000],
  ["M9", 75.000, 273.000],
  ["M9", 75.000, 277.000],
  ["M9", 75.000, 281.000],
  ["M9", 75.000, 319.000],
  ["M9", 75.000, 323.000],
  ["M9", 75.000, 327.000],
  ["M9", 75.000, 331.000],
  ["M9", 75.000, 369.000],
  ["M9", 75.000, 373.000],
  ["M9", 75.000, 377.000],
  ["M9", 75.000, 381.000],
  ["M9", 75.000, 419.000],
  ["M9", 75.000, 423.000],
  ["M9", 75.000, 427.000],
  ["M9", 75.000, 431.000],
  ["M9", 125.000, 19.000],
  ["M9", 125.000, 23.000],
  ["M9", 125.000, 27.000],
  ["M9", 125.000, 31.000],
  ["M9", 125.000, 69.000],
  ["M9", 125.000, 73.000],
  ["M9", 125.000, 77.000],
  ["M9", 125.000, 81.000],
  ["M9", 125.000, 119.000],
  ["M9", 125.000, 123.000],
  ["M9", 125.000, 127.000],
  ["M9", 125.000, 131.000],
  ["M9", 125.000, 169.000],
  ["M9", 125.000, 173.000],
  ["M9", 125.000, 177.000],
  ["M9", 125.000, 181.000],
  ["M9", 125.000, 219.000],
  ["M9", 125.000, 223.000],
  ["M9", 125.000, 227.000],
  ["M9", 125.000, 231.000],
  ["M9", 125.000, 269.000],
  ["M9", 125.000, 273.000],
  ["M9", 125.000, 277.000],
  ["M9", 125.000, 281.000],
  ["M9", 125.000, 319.000],
  ["M9", 125.000, 323.000],
  ["M9", 125.000, 327.000],
  ["M9", 125.000, 331.000],
  ["M9", 125.000, 369.000],
  ["M9", 125.000, 373.000],
  ["M9", 125.000, 377.000],
  ["M9", 125.000, 381.000],
  ["M9", 125.000, 419.000],
  ["M9", 125.000, 423.000],
  ["M9", 125.000, 427.000],
  ["M9", 125.000, 431.000],
  ["M9", 175.000, 19.000],
  ["M9", 175.000, 23.000],
  ["M9", 175.000, 27.000],
  ["M9", 175.000, 31.000],
  ["M9", 175.000, 69.000],
  ["M9", 175.000, 73.000],
  ["M9", 175.000, 77.000],
  ["M9", 175.000, 81.000],
  ["M9", 175.000, 119.000],
  ["M9", 175.000, 123.000],
  ["M9", 175.000, 127.000],
  ["M9", 175.000, 131.000],
  ["M9", 175.000, 169.000],
  ["M9", 175.000, 173.000],
  ["M9", 175.000, 177.000],
  ["M9", 175.000, 181.000],
  ["M9", 175.000, 219.000],
  ["M9", 175.000, 223.000],
  ["M9", 175.000, 227.000],
  ["M9", 175.000, 231.000],
  ["M9", 175.000, 269.000],
  ["M9", 175.000, 273.000],
  ["M9", 175.000, 277.000],
  ["M9", 175.000, 281.000],
  ["M9", 175.000, 319.000],
  ["M9", 175.000, 323.000],
  ["M9", 175.000, 327.000],
  ["M9", 175.000, 331.000],
  ["M9", 175.000, 369.000],
  ["M9", 175.000, 373.000],
  ["M9", 175.000, 377.000],
  ["M9", 175.000, 381.000],
  ["M9", 175.000, 419.000],
  ["M9", 175.000, 423.000],
  ["M9", 175.000, 427.000],
  ["M9", 175.000, 431.000],
  ["M9", 225.000, 19.000],
  ["M9", 225.000, 23.000],
  ["M9", 225.000, 27.000],
  ["M9", 225.000, 31.000],
  ["M9", 225.000, 69.000],
  ["M9", 225.000, 73.000],
  ["M9", 225.000, 77.000],
  ["M9", 225.000, 81.000],
  ["M9", 225.000, 119.000],
  ["M9", 225.000, 123.000],
  ["M9", 225.000, 127.000],
  ["M9", 225.000, 131.000],
  ["M9", 275.000, 19.000],
  ["M9", 275.000, 23.000],
  ["M9", 275.000, 27.000],
  ["M9", 275.000, 31.000],
  ["M9", 275.000, 69.000],
  ["M9", 275.000, 73.000],
  ["M9", 275.000, 77.000],
  ["M9", 275.000, 81.000],
  ["M9", 275.000, 119.000],
  ["M9", 275.000, 123.000],
  ["M9", 275.000, 127.000],
  ["M9", 275.000, 131.000],
  ["M9", 325.000, 19.000],
  ["M9", 325.000, 23.000],
  ["M9", 325.000, 27.000],
  ["M9", 325.000, 31.000],
  ["M9", 325.000, 69.000],
  ["M9", 325.000, 73.000],
  ["M9", 325.000, 77.000],
  ["M9", 325.000, 81.000],
  ["M9", 325.000, 119.000],
  ["M9", 325.000, 123.000],
  ["M9", 325.000, 127.000],
  ["M9", 325.000, 131.000],
  ["M9", 375.000, 19.000],
  ["M9", 375.000, 23.000],
  ["M9", 375.000, 27.000],
  ["M9", 375.000, 31.000],
  ["M9", 375.000, 69.000],
  ["M9", 375.000, 73.000],
  ["M9", 375.000, 77.000],
  ["M9", 375.000, 81.000],
  ["M9", 375.000, 119.000],
  ["M9", 375.000, 123.000],
  ["M9", 375.000, 127.000],
  ["M9", 375.000, 131.000],
]
sources.VSS = [
  ["M9", 50.000, 44.000],
  ["M9", 50.000, 48.000],
  ["M9", 50.000, 52.000],
  ["M9", 50.000, 56.000],
  ["M9", 50.000, 94.000],
  ["M9", 50.000, 98.000],
  ["M9", 50.000, 102.000],
  ["M9", 50.000, 106.000],
  ["M9", 50.000, 144.000],
  ["M9", 50.000, 148.000],
  ["M9", 50.000, 152.000],
  ["M9", 50.000, 156.000],
  ["M9", 50.000, 194.000],
  ["M9", 50.000, 198.000],
  ["M9", 50.000, 202.000],
  ["M9", 50.000, 206.000],
  ["M9", 50.000, 244.000],
  ["M9", 50.000, 248.000],
  ["M9", 50.000, 252.000],
  ["M9", 50.000, 256.000],
  ["M9", 50.000, 294.000],
  ["M9", 50.000, 298.000],
  ["M9", 50.000, 302.000],
  ["M9", 50.000, 306.000],
  ["M9", 50.000, 344.000],
  ["M9", 50.000, 348.000],
  ["M9", 50.000, 352.000],
  ["M9", 50.000, 356.000],
  ["M9", 50.000, 394.000],
  ["M9", 50.000, 398.000],
  ["M9", 50.000, 402.000],
  ["M9", 50.000, 406.000],
  ["M9", 50.000, 444.000],
  ["M9", 50.000, 448.000],
  ["M9", 50.000, 452.000],
  ["M9", 50.000, 456.000],
  ["M9", 100.000, 44.000],
  ["M9", 100.000, 48.000],
  ["M9", 100.000, 52.000],
  ["M9", 100.000, 56.000],
  ["M9", 100.000, 94.000],
  ["M9", 100.000, 98.000],
  ["M9", 100.000, 102.000],
  ["M9", 100.000, 106.000],
  ["M9", 100.000, 144.000],
  ["M9", 100.000, 148.000],
  ["M9", 100.000, 152.000],
  ["M9", 100.000, 156.000],
  ["M9", 100.000, 194.000],
  ["M9", 100.000, 198.000],
  ["M9", 100.000, 202.000],
  ["M9", 100.000, 206.000],
  ["M9", 100.000, 244.000],
  ["M9", 100.000, 248.000],
  ["M9", 100.000, 252.000],
  ["M9", 100.000, 256.000],
  ["M9", 100.000, 294.000],
  ["M9", 100.000, 298.000],
  ["M9", 100.000, 302.000],
  ["M9", 100.000, 306.000],
  ["M9", 100.000, 344.000],
  ["M9", 100.000, 348.000],
  ["M9", 100.000, 352.000],
  ["M9", 100.000, 356.000],
  ["M9", 100.000, 394.000],
  ["M9", 100.000, 398.000],
  ["M9", 100.000, 402.000],
  ["M9", 100.000, 406.000],
  ["M9", 100.000, 444.000],
  ["M9", 100.000, 448.000],
  ["M9", 100.000, 452.000],
  ["M9", 100.000, 456.000],
  ["M9", 150.000, 44.000],
  ["M9", 150.000, 48.000],
  ["M9", 150.000, 52.000],
  ["M9", 150.000, 56.000],
  ["M9", 150.000, 94.000],
  ["M9", 150.000, 98.000],
  ["M9", 150.000, 102.000],
  ["M9", 150.000, 106.000],
  ["M9", 150.000, 144.000],
  ["M9", 150.000, 148.000],
  ["M9", 150.000, 152.000],
  ["M9", 150.000, 156.000],
  ["M9", 150.000, 194.000],
  ["M9", 150.000, 198.000],
  ["M9", 150.000, 202.000],
  ["M9", 150.000, 206.000],
  ["M9", 150.000, 244.000],
  ["M9", 150.000, 248.000],
  ["M9", 150.000, 252.000],
  ["M9", 150.000, 256.000],
  ["M9", 150.000, 294.000],
  ["M9", 150.000, 298.000],
  ["M9", 150.000, 302.000],
  ["M9", 150.000, 306.000],
  ["M9", 150.000, 344.000],
  ["M9", 150.000, 348.000],
  ["M9", 150.000, 352.000],
  ["M9", 150.000, 356.000],
  ["M9", 150.000, 394.000],
  ["M9", 150.000, 398.000],
  ["M9", 150.000, 402.000],
  ["M9", 150.000, 406.000],
  ["M9", 150.000, 444.000],
  ["M9", 150.000, 448.000],
  ["M9", 150.000, 452.000],
  ["M9", 150.000, 456.000],
  ["M9", 200.000, 44.000],
  ["M9", 200.000, 48.000],
  ["M9", 200.000, 52.000],
  ["M9", 200.000, 56.000],
  ["M9", 200.000, 94.000],
  ["M9", 200.000, 98.000],
  ["M9", 200.000, 102.000],
  ["M9", 200.000, 106.000],
  ["M9", 200.000, 144.000],
  ["M9", 200.000, 148.000],
  ["M9", 250.000, 44.000],
  ["M9", 250.000, 48.000],
  ["M9", 250.000, 52.000],
  ["M9", 250.000, 56.000],
  ["M9", 250.000, 94.000],
  ["M9", 250.000, 98.000],
  ["M9", 250.000, 102.000],
  ["M9", 250.000, 106.000],
  ["M9", 250.000, 144.000],
  ["M9", 250.000, 148.000],
  ["M9", 300.000, 44.000],
  ["M9", 300.000, 48.000],
  ["M9", 300.000, 52.000],
  ["M9", 300.000, 56.000],
  ["M9", 300.000, 94.000],
  ["M9", 300.000, 98.000],
  ["M9", 300.000, 102.000],
  ["M9", 300.000, 106.000],
  ["M9", 300.000, 144.000],
  ["M9", 300.000, 148.000],
  ["M9", 350.000, 44.000],
  ["M9", 350.000, 48.000],
  ["M9", 350.000, 52.000],
  ["M9", 350.000, 56.000],
  ["M9", 350.000, 94.000],
  ["M9", 350.000, 98.000],
  ["M9", 350.000, 102.000],
  ["M9", 350.000, 106.000],
  ["M9", 350.000, 144.000],
  ["M9", 350.000, 148.000],
  ["M9", 400.000, 44.000],
  ["M9", 400.000, 48.000],
  ["M9", 400.000, 52.000],
  ["M9", 400.000, 56.000],
  ["M9", 400.000, 94.000],
  ["M9", 400.000, 98.000],
  ["M9", 400.000, 102.000],
  ["M9", 400.000, 106.000],
  ["M9", 400.000, 144.000],
  ["M9", 400.000, 148.000],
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
