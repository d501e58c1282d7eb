# fme_refine: the specification's limits for the hardened partition

kind = "block"
kit  = "asap7"

# the specification's size: 26,000 cells per partition at 16 pixels per cycle
cells = 26000

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# 3% per rail, shared between the levels
[limits]
ir_drop_pct = 0.75

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

# SRAM estimates for IR drop
[power]
macro_mw.fakeregfile_128x64 = 1.5

# outline fixed at RTL freeze: 147.10 x 146.88 um, 52% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 21610
