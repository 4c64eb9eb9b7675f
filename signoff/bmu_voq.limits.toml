kind = "block"
kit = "asap7"
cells = 130000

# release 2.0: release 1.1's top with a queue for each home at every port and the
# responses of each slice offered by port; slices, clocks, pins and outline as released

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

# throughput and latency from a drained start, and after random traffic in every run
# that measures it
[[goal]]
figure = "bench_alloc_gcps"
min = 6.4

[[goal]]
figure = "bench_release_gcps"
min = 6.4

[[goal]]
figure = "bench_min_alloc_gcps_after_random"
min = 6.4

[[goal]]
figure = "bench_min_release_gcps_after_random"
min = 6.4

[[goal]]
figure = "bench_alloc_latency_cycles"
max = 9

# same outline as release 1.1
[[goal]]
figure = "die_area_um2"
max = 275300
