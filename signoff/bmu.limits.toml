kind = "block"
kit = "asap7"
cells = 34000

# clocks
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.25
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

# port budgets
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

# top share of 3% at 1.25 times peak power
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# throughput and latency
[[goal]]
figure = "bench_alloc_gcps"
min = 6.4

[[goal]]
figure = "bench_release_gcps"
min = 6.4

[[goal]]
figure = "bench_alloc_latency_cycles"
max = 9

# outline at RTL freeze: the L's bounding box from 53% slices and 12 um channels
[[goal]]
figure = "die_area_um2"
max = 275300
