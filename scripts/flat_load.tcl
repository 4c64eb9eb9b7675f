# libraries of the corner
# the cells' Liberty comes first, since the first file read sets the SDC's time unit
foreach lib $::env(FLAT_LIB_FILES) {
  read_liberty $lib
}

# netlists
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# parasitics
if {$::env(FLAT_SPEF) ne ""} {
  read_spef $::env(FLAT_SPEF)
}
foreach instance $::env(FLAT_INSTANCES) {
  read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}

# constraints of the mode
# the layouts have their clock trees, so the port budgets count from the mean clock arrival
set mode $::env(FLAT_MODE)
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The top's constraints time each block by its views, so the block's own exceptions are added
# here. Its memories have a typical view only and get 10% each way, as in the block's file.
set memories [get_lib_cells -quiet [lmap name $::env(FLAT_MEMORIES) { string cat */ $name }]]
if {[llength $memories]} {
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
}

