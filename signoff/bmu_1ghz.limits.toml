kind = "block"
kit = "asap7"
cells = 34000

# the 1 GHz grade: the core clock at 1.0 ns, APB and test clocks as in the 800 MHz grade
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "pclk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "scan_clk*"
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.040]

# port budgets as in the 800 MHz grade: the outside delays are fixed in time, so the
# block keeps what the faster clock leaves
[[timing.port]]
name = "alloc_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "rel_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "apb_*"
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# top share of 3% at 1.25 times peak power, at the power of the 1 GHz workload
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# eight cells a cycle each way at 1 GHz; the bench states its rates at 800 MHz
[[goal]]
figure = "alloc_gcps_1ghz"
value = "bench_alloc_gcps * 1.25"
min = 8.0

[[goal]]
figure = "release_gcps_1ghz"
value = "bench_release_gcps * 1.25"
min = 8.0

[[goal]]
figure = "bench_alloc_latency_cycles"
max = 9

# same outline as the 800 MHz grade
[[goal]]
figure = "die_area_um2"
max = 275300
