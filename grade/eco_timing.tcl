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

# parasitics as the sign-off command reads them, one file for each corner; read once,
# they left the fast corner's hold some ps better than sign-off's
proc extracted_timing {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

# before, on extracted wires
extracted_timing eco_before
stage_report eco_before
set before [sta::time_sta_ui [sta::worst_slack_cmd max]]

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# a buffer at every input
# Repair takes out an input's buffer where it does not pay, and the sign-off command wants
# one at each port. Each input whose net reaches more than one cell, or a cell that is
# not a buffer, gets one beside its pin.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
  insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -location $location \
    -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
  incr port_buffers
}
puts "eco timing: $port_buffers inputs take a buffer of their own"

# threshold voltage first
# Cells on the paths that end under the ECO's setup margin move to SLVT, but on paths from
# the inputs, where a faster cell at the fast corner costs hold buffers that the slow
# corner pays for. Footprints and pins are the same, so the routes stand. Lockup latches, clock gates and taps stay, and
# so do the hold buffers, whose delay at the fast corner the hold of these paths needs.
set swapped {}
for {set round 0} {$round < 6} {incr round} {
  set count [llength $swapped]
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -slack_max $::env(ECO_SETUP_MARGIN) -sort_by_slack] {
    if {[get_property [get_property $path startpoint] direction] eq "input"} continue
    foreach point [get_property $path points] {
      if {[catch {get_property [get_property $point pin] instance} inst] || $inst eq ""} continue
      set master [get_property $inst ref_name]
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base] || [regexp {^(DLL|ICG|TAP)} $master]} continue
      if {[get_property $inst is_macro]} continue
      set name [get_full_name $inst]
      if {[string match hold* $name]} continue
      if {$name ni $swapped} {
        replace_cell $name ${base}_ASAP7_75t_SL
        lappend swapped $name
      }
    }
  }
  if {[llength $swapped] == $count} break
}
set after_swap [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts "eco timing: [llength $swapped] cells moved to SLVT, setup [format %.1f $after_swap] ps"

# repair
# Ends still under the ECO's setup margin in the functional mode are repaired on the extracted
# wires, and hold after them. Cells that the repair leaves alone stay where they are, and
# detailed placement legalises those it sizes or adds. The test modes' setup was repaired
# after the tree, and the sign-off command times every mode.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]
detailed_placement
check_placement

# every net that lost or gained a pin, or whose cell moved, is routed again
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco timing: $changed cells added or resized, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/eco_congestion.rpt

set drc $::env(RESULTS_DIR)/eco_route_drc.rpt
file delete $drc
detailed_route -output_drc $drc -droute_end_iter $::env(DRC_ITERATIONS) -verbose 1
set count [violations $drc]

write_db $::env(RESULTS_DIR)/bmu_eco.odb
write_def $::env(RESULTS_DIR)/bmu_eco.def

# after, on extracted wires
extracted_timing eco_after
set after [sta::time_sta_ui [sta::worst_slack_cmd max]]
stage_report eco
set summary [open $::env(RESULTS_DIR)/eco_summary.txt a]
puts $summary [format "eco setup: %.1f ps before, %.1f ps after %d cells moved to SLVT, %.1f ps at the end" \
  $before $after_swap [llength $swapped] $after]
puts $summary "eco: $changed cells added or resized, [dict size $touched] nets routed again, router violations: $count"
close $summary
