source $::env(FLOW_DIR)/top_load.tcl
read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/top_report.tcl

proc violations {report} {
  set file [open $report]
  set count [regexp -all {violation type:} [read $file]]
  close $file
  return $count
}

# the router takes the nets without wires and mends what they cross
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set drc $::env(RESULTS_DIR)/eco_route_drc.rpt
file delete $drc
detailed_route -output_drc $drc -droute_end_iter $::env(DRC_ITERATIONS) -verbose 1
set count [violations $drc]

write_db $::env(RESULTS_DIR)/eco_route.odb

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
stage_report eco_route
set summary [open $::env(RESULTS_DIR)/eco_route_summary.txt a]
puts $summary "router violations: $count"
close $summary
