kind = "block"
kit = "asap7"
cells = 42000

# clocks
[[timing.clock]]
name = "*"
modes = ["func", "bist"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.040]

# slice share of 3% at 1.25 times peak power
[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline at RTL freeze: 53% utilization, cells, taps and SRAMs together
[[goal]]
figure = "die_area_um2"
min = 16340
max = 16500
