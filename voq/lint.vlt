`verilator_config

// models of the standard cells, one file for many modules, with the clock gate's latch
lint_off -rule DECLFILENAME -file "*sim/cells/asap7_cells.v"
lint_off -rule LATCH -file "*sim/cells/asap7_cells.v"

// package constants that no module reads
lint_off -rule UNUSEDPARAM -file "*/bmu_pkg.sv" -match "*QUEUES_PER_SLICE*"
lint_off -rule UNUSEDPARAM -file "*/bmu_pkg.sv" -match "*SWEEP_BATCHES*"
lint_off -rule UNUSEDPARAM -file "*/bmu_pkg.sv" -match "*MARCH_OPS*"
