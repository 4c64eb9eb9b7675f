include = "signoff/bmu_slice_1ghz.limits.toml"
design = "grade/bmu_slice.json"

[files]
synth = "build/1ghz/bmu_slice/1_synth.v"
def = "build/1ghz/bmu_slice/final.def"
gds = "build/1ghz/bmu_slice/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/bmu_slice_1ghz.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bmu_slice_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bmu_slice_1ghz.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bmu_slice_1ghz.sdc"]

# the chains' ends: slice 7 stands about 400 um from the top's scan pins
[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.55]
against = "mean"

# link ports: the top's link register and up to 350 um of repeated wire
# take about 400 ps of the 1.0 ns period on either side of the slice edge
[[timing.port]]
name = "*"
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first placement"

# power at the workload's peak at 1 GHz, every port busy every cycle; each SRAM counts at its
# Liberty power, which is above the specification's figures at the measured fractions
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# memories
[[macro]]
name = "fakeram7_256x34"
model = ["sim/macros/fakeram7_256x34.v", "sim/macros/bmu_sram_batch.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v", "sim/macros/bmu_sram_batch.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v", "sim/macros/bmu_sram_batch.sv"]
