# Tannate-ACL slice: the specification's limits for the hardened partition

kind = "block"
kit = "asap7"

# planned 24,000 cells a slice; ceiling at twice that
cells = 48000

# 2% per rail in all, 0.5% of it inside a slice
[limits]
ir_drop_pct = 0.5

# slices route on M1-M6; the top owns M7-M9
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# each SRAM is taken at 3 mW
[power]
macro_mw.fakeram_256x128 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline fixed at RTL freeze: 275.184 x 90.720 um, where the synthesized cells and macros fill
# 54% of the core
[[goal]]
figure = "die_area_um2"
max = 24965
