# a query in the constraints that finds nothing stops the stage
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::sdc_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::sdc_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "QUERY $args matches nothing"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach query $queries {
  rename ::$query {}
  rename ::sdc_$query ::$query
}

source $::env(PLATFORM_DIR)/setRC.tcl
# the platform's clock wire is pessimistic for a short tree on M5
set_wire_rc -clock -layer M5

# settings of the router's own for a grade, from tools/, where the grade names them
if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
  source $::env(LAYOUT_HOOK)
}
