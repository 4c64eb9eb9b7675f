source $::env(FLOW_DIR)/load.tcl
read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/report.tcl

set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_EDITS)

# the router follows every change from here on
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
remove_fillers
global_route -start_incremental

# released cells by register name
# the database keeps bus indexes in names escaped, the edit list does not
set registers [dict create]
set escaped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    if {[string first "\\\[" $name] >= 0} {
      set escaped 1
    }
    dict set registers [string map {\\ {}} [lindex [split $name \$] 0]] $inst
  }
}

proc database_name {name} {
  global escaped
  if {$escaped} {
    return [string map {[ \\[ ] \\]} $name]
  }
  return $name
}

set touched_nets {}
set new_insts {}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# a reference of the edit list as a net of the database
# an input port is taken behind its input buffer, so that the port keeps one load
proc resolve {reference} {
  global block registers
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    register {
      if {![dict exists $registers $name]} {
        error "eco: register $name is not in the database"
      }
      return [output_net [dict get $registers $name] $pin]
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [output_net [[lindex $loads 0] getInst] Y]
      }
      return $net
    }
    pin {
      set inst [$block findInst [database_name $name]]
      if {$inst eq "NULL"} {
        error "eco: cell $name is not in the database"
      }
      return [output_net $inst $pin]
    }
  }
  error "eco: unknown reference $reference"
}

# copied gates
foreach entry $eco_gates {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend new_insts $inst
}
foreach entry $eco_gates {
  lassign $entry name master pins
  set inst [$block findInst $name]
  foreach connection $pins {
    lassign $connection pin reference
    set net [resolve $reference]
    [$inst findITerm $pin] connect $net
    lappend touched_nets $net
  }
}

# released registers whose next state changed take the new logic
# the logic that drove them alone is then dead and goes
set dead_candidates {}
foreach entry $eco_registers_changed {
  lassign $entry name data
  set iterm [[dict get $registers $name] findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  set net [resolve $data]
  $iterm connect $net
  lappend touched_nets $net
  lappend dead_candidates [$old getName]
}

set removed 0
while {[llength $dead_candidates]} {
  set net [$block findNet [lindex $dead_candidates end]]
  set dead_candidates [lrange $dead_candidates 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} continue
  if {$driver ne ""} {
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF|DLL|ICG|TAP)} $master] || [[$driver getMaster] isBlock]} continue
    set busy 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set busy 1
      }
    }
    if {$busy} continue
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] eq "SIGNAL"} {
        lappend dead_candidates [$input getName]
      }
    }
    odb::dbInst_destroy $driver
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "eco: [llength $eco_gates] gates added, [llength $eco_registers_changed] registers rewired, $removed dead cells removed"

# start places for the new cells
# each takes the mean place of the cells it connects to, over a few rounds, starting from
# the released cells only
set dbu [$block getDbUnitsPerMicron]
set places [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $places [$neighbour getName]]} {
          lassign [dict get $places [$neighbour getName]] x y
        } elseif {[$neighbour isPlaced]} {
          lassign [$neighbour getLocation] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set places [$inst getName] [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $places [$inst getName]]} {
    error "eco: no start place for [$inst getName]"
  }
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# legal places for the new cells
# every released cell stays locked to the end of the stage, since repair legalizes too
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
check_placement

# every net that lost or gained a pin is routed again
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched_nets [$iterm getNet]
    }
  }
}
set rerouted 0
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt
estimate_parasitics -global_routing
stage_report eco_place_first

# timing repair of the new logic
# released cells and the nets between them are held, so repair sizes and buffers only
# the new logic and the nets that it joins
set new_nets [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set new_nets [[$iterm getNet] getName] 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $new_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
global_route -start_incremental
foreach inst $held {
  $inst setDoNotTouch 1
}
set masters [dict create]
foreach inst $held {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]
foreach net $held_nets {
  $net setDoNotTouch 0
}
set resized 0
foreach inst $held {
  if {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} {
    incr resized
  }
}
puts "eco: repair resized $resized released cells"
foreach inst $held {
  $inst setDoNotTouch 0
}
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion_repair.rpt
estimate_parasitics -global_routing
stage_report eco_place

foreach inst $held {
  $inst setPlacementStatus PLACED
}
write_db $::env(RESULTS_DIR)/count_place.odb
