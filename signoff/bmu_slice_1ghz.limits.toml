kind = "block"
kit = "asap7"
cells = 42000

# the 1 GHz grade: the core clock at 1.0 ns, test clocks as in the 800 MHz grade
[[timing.clock]]
name = "*"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.040]

# slice share of 3% at 1.25 times peak power, at the power of the 1 GHz workload
[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# same outline as the 800 MHz grade, so that either grade drops into the chip
[[goal]]
figure = "die_area_um2"
min = 16340
max = 16500
