source $::env(FLOW_DIR)/top_load.tcl
read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/top_report.tcl

# setup repair by threshold voltage
# Cells on the worst paths that end under the setup margin at a flip-flop, a slice pin or a
# port move from RVT to LVT. Footprints and pins are the same, so the routes stand. Lockup
# latches are left out: one that borrows ends at a slack of zero in the functional mode.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set swapped {}
for {set round 0} {$round < 4} {incr round} {
  set count [llength $swapped]
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max $::env(SETUP_MARGIN) -sort_by_slack] {
    set end [get_property $path endpoint]
    if {![catch {get_property $end instance} end_inst] && $end_inst ne "" \
      && [string match DLL* [get_property $end_inst ref_name]]} continue
    foreach point [get_property $path points] {
      if {[catch {get_property [get_property $point pin] instance} inst] || $inst eq ""} continue
      set master [get_property $inst ref_name]
      if {![regexp {^(.*)_ASAP7_75t_R$} $master -> base] || [regexp {^(DFF|SDF|DLL|ICG|TAP)} $master]} continue
      set name [get_full_name $inst]
      if {$name ni $swapped} {
        replace_cell $name ${base}_ASAP7_75t_L
        lappend swapped $name
      }
    }
  }
  if {[llength $swapped] == $count} break
}
puts "final: [llength $swapped] cells moved from RVT to LVT: [join $swapped { }]"

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# the database and DEF go out before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/bmu.odb
write_def $::env(RESULTS_DIR)/bmu.def
write_verilog -remove_cells [list $::env(TAP_CELL) {*}$::env(FILL_CELLS)] $::env(RESULTS_DIR)/bmu.v

# rule check
drt::check_drc -output_file $::env(RESULTS_DIR)/final_drc.rpt
set file [open $::env(RESULTS_DIR)/final_drc.rpt]
set violations [regexp -all {violation type:} [read $file]]
close $file

# timing on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/bmu.spef
read_spef $::env(RESULTS_DIR)/bmu.spef
stage_report final
file delete $::env(RESULTS_DIR)/final_corners.txt
foreach corner $::env(CORNERS) {
  report_checks -path_delay min_max -scenes $corner -group_path_count 3 -format end >> $::env(RESULTS_DIR)/final_corners.txt
}
set summary [open $::env(RESULTS_DIR)/final_summary.txt a]
puts $summary "rule check: $violations violations"
close $summary
