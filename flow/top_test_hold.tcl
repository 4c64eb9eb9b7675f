source $::env(FLOW_DIR)/top_load.tcl
read_db $::env(INPUT_ODB)

# hold in the test modes
# the APB registers and the top's other registers share scan_clk0 only in the test modes,
# where the flow's functional timing does not reach. Capture with scan_en free times the
# shift paths as well, with the four scan clocks aligned.
set ::SIGNOFF_MODE capture
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
puts [format "test hold: %.1f ps (tns %.1f) before repair" \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
repair_timing -hold -hold_margin $::env(TEST_HOLD_MARGIN)

# setup in the test modes
# With the core clock at 1.0 ns the functional repair leaves the reset bypass's paths from
# rst_n to the ready outputs short of their test-mode bound. Where TEST_SETUP_MARGIN is
# set, capture's setup is repaired too, and a miss left after the repair stops the flow.
if {[info exists ::env(TEST_SETUP_MARGIN)] && $::env(TEST_SETUP_MARGIN) ne ""} {
  repair_timing -setup -setup_margin $::env(TEST_SETUP_MARGIN)
}
detailed_placement
check_placement
estimate_parasitics -placement
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set line [format "test hold: %.1f ps (tns %.1f) after repair, setup %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] $setup]
puts $line
set summary [open $::env(RESULTS_DIR)/test_hold_summary.txt w]
puts $summary $line
close $summary
if {[info exists ::env(TEST_SETUP_MARGIN)] && $::env(TEST_SETUP_MARGIN) ne "" && $setup < 0} {
  report_checks -path_delay max -group_path_count 5 -format end
  error "top test hold: capture misses setup by [expr {-$setup}] ps after repair"
}

write_db $::env(RESULTS_DIR)/bmu_cts.odb
write_def $::env(RESULTS_DIR)/bmu_cts.def
