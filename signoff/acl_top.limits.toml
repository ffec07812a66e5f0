# Tannate-ACL top level: the specification's limits

kind = "block"
kit = "asap7"

# planned 17,000 cells of the top's own logic; ceiling at twice that
cells = 34000

# 2% per rail in all, 1.5% of it in the top
[limits]
ir_drop_pct = 1.5

# the top routes on M1-M7; M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM is taken at 3 mW
[power]
macro_mw.fakeram7_64x256 = 3.0

# core clock, 1.125 GHz in function and memory BIST, 100 MHz in scan shift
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

# APB3 clock, 100 MHz and asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func", "mbist", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# keys in, results out
[[timing.port]]
name = "key_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "res_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# APB3 and its interrupt
[[timing.port]]
name = "apb_*"
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "irq"
modes = ["func", "mbist", "shift"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan I/O, and the lookup ports while shifting
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "key_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# throughput, latency and BIST time, from the testbench
[[goal]]
figure = "bench_keys_per_cycle"
min = 0.968

[[goal]]
figure = "bench_max_latency_cycles"
max = 19

[[goal]]
figure = "bench_max_mbist_cycles"
max = 4000

# outline fixed at RTL freeze: 766.368 x 192.240 um, from the slice outline, the spine, the
# channel between the pairs, and the search and result regions
[[goal]]
figure = "die_area_um2"
max = 147327
