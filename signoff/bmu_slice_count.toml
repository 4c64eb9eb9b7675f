include = "signoff/bmu_slice.limits.toml"
design = "eco/count_slice.json"

[files]
synth = "build/count/bmu_slice/1_synth.v"
def = "build/count/bmu_slice/final.def"
gds = "build/count/bmu_slice/final.gds"

# release 1.3: the functional ECO on the routed slice of release 1.0, which make rebuilds
# from the frozen RTL and scripts; the floorplan, pins, grid and clock tree stay
[frozen]
start = "build/bmu_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the patch changes the count update of the eight page-state banks and the release error counts: its logic is copied from the patched synthesis into the routed slice and placed around locked released cells, and released cells that it leaves dead are removed, so placement is held by the goal on moved cells instead"

# the patch's own targets, from its plan: up to 1,000 gates and inverters copied in, the
# released logic that only the 88 rewired registers read removed, no released cell moved or
# resized, and the nets of the new logic routed again
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"
max = 600

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2500

# modes
[[mode]]
name = "func"
sdc = ["constraints/bmu_slice.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bmu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bmu_slice.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bmu_slice.sdc"]

# link ports: the top's link register and up to 350 um of repeated wire
# take about 450 ps of the period on either side of the slice edge
[[timing.port]]
name = "*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first placement"

# power at the workload's peak, every port busy every cycle; each SRAM counts at its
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

# mutants of the bank, which the patch changes, and of the slice's own module and the units
# that it joins by unpacked array ports, which the command's mutant build can keep only
# together with the slice; the other units' mutants are judged by the configuration of the
# release whose RTL they share
[[mutants.keep]]
module = "bmu_icg"
reason = "unchanged by the release 1.3 patch"

[[mutants.keep]]
module = "bmu_link_in"
reason = "unchanged by the release 1.3 patch"

[[mutants.keep]]
module = "bmu_link_out"
reason = "unchanged by the release 1.3 patch"

[[mutants.keep]]
module = "bmu_ctl_link_send"
reason = "unchanged by the release 1.3 patch"

[[mutants.keep]]
module = "bmu_ctl_link_receive"
reason = "unchanged by the release 1.3 patch"

[[mutants.keep]]
module = "bmu_ecc_encode"
reason = "unchanged by the release 1.3 patch"

[[mutants.keep]]
module = "bmu_ecc_decode"
reason = "unchanged by the release 1.3 patch"

[[mutants.keep]]
module = "bmu_sram_256x34"
reason = "unchanged by the release 1.3 patch"

[[mutants.keep]]
module = "bmu_sram_256x64"
reason = "unchanged by the release 1.3 patch"

[[mutants.keep]]
module = "bmu_rf_128x64"
reason = "unchanged by the release 1.3 patch"

[[mutants.keep]]
module = "bmu_slice_registers"
reason = "unchanged by the release 1.3 patch"
