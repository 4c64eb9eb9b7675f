source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/8_global_route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]

# detailed routes
# A further pass starts from the routed wires, with another seed, and with the nets of the
# violations left unrouted. It clears the few violations that a pass can leave at the
# register files' close pins, where a net keeps its access point while its wire stands.
proc route_passes {drc} {
  for {set pass 1} {$pass <= $::env(ROUTE_PASSES)} {incr pass} {
    file delete $drc
    detailed_route -output_drc $drc -verbose 1 -or_seed [expr {$pass - 1}]
    set report [open $drc]
    set violations [regexp -all {violation type:} [read $report]]
    close $report
    puts "route: pass $pass leaves $violations violations"
    if {!$violations} return
    # the next pass routes afresh, from their guides, the nets in the violations and every
    # net whose wiring comes within a micron of one, so that they may take other access
    # points and tracks; the supplies stay
    set report [open $drc]
    set text [read $report]
    close $report
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set margin $dbu
    set regions {}
    foreach {all x1 y1 x2 y2} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
      lappend regions [list [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
        [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]]
    }
    set named [dict create]
    foreach name [regexp -all -inline {net:[^ \n]+} $text] {
      dict set named [string range $name 4 end] 1
    }
    set cleared 0
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire eq "NULL" || $wire eq ""} continue
      set hit [dict exists $named [$net getName]]
      if {!$hit} {
        set box [$wire getBBox]
        if {$box eq "NULL" || $box eq ""} continue
        foreach region $regions {
          lassign $region x1 y1 x2 y2
          if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
            set hit 1
            break
          }
        }
      }
      if {$hit} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    puts "route: $cleared nets of the violations cleared for the next pass"
  }
  error "route: $violations violations left after $::env(ROUTE_PASSES) passes, see $drc"
}
route_passes $::env(REPORTS_DIR)/route_drc.rpt

# repair on extracted wires
unset_case_analysis [get_ports {scan_en test_mode}]
repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RC_RULES)]
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]
route_passes $::env(REPORTS_DIR)/route_drc_repaired.rpt

write_db $::env(RESULTS_DIR)/9_route.odb
