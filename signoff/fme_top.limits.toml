# fme_top: the specification's limits for the top level

kind = "block"
kit  = "asap7"

# the specification's size: 15,000 cells of the top's own logic
cells = 15000

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk_axi"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# integer search links
[[timing.port]]
name      = ["pix_*", "cost_*", "sv_*"]
modes     = ["func"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# mode decision
[[timing.port]]
name      = ["res_*", "nbr_*"]
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# AXI4-Lite, against clk_axi
[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# 3% per rail, shared between the levels
[limits]
ir_drop_pct = 2.25

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM estimates for IR drop
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64  = 2.0

# throughput and fixed latencies, from the top-level testbench's workload
[[goal]]
figure = "bench_cu32_cycles"
max    = 1900

[[goal]]
figure = "bench_ctu_cycles"
max    = 16000

[[goal]]
figure = "bench_pixel_latency_cycles"
max    = 5

[[goal]]
figure = "bench_pixel_latency_spread_cycles"
max    = 0

[[goal]]
figure = "bench_result_latency_cycles"
max    = 6

# bounding rectangle of the L, fixed at RTL freeze: 411.70 x 466.56 um
[[goal]]
figure = "die_area_um2"
max    = 192100
