source $::env(FLOW_DIR)/load.tcl
read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/report.tcl

proc violations {report} {
  set file [open $report]
  set count [regexp -all {violation type:} [read $file]]
  close $file
  return $count
}

# the router takes the nets without wires and mends what they cross
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set drc $::env(REPORTS_DIR)/count_route_drc.rpt
file delete $drc
detailed_route -output_drc $drc -verbose 1
set count [violations $drc]
puts "count route: $count violations"
if {$count} {
  error "count route: $count routing rule violations, see $drc"
}

write_db $::env(RESULTS_DIR)/count_route.odb

extract_parasitics -ext_model_file $::env(RC_RULES)
stage_report count_route
