source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_place.odb
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/report.tcl

set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# memory clocks off the tree
# The tree builder gives macros a tree of their own, which clocks them well before the
# registers and costs hold buffers at every memory input. They wait off the tree and
# join the register tree once it stands.
set memory_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend memory_pins $iterm
  }
}
foreach iterm $memory_pins {
  $iterm disconnect
}

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_MAX_SLEW)

# memory clocks onto the register tree
# Each memory gets a buffer of its own beside the nearest leaf buffer of the register
# tree, and fed from the same net, so that it is clocked with the registers around it.
# A leaf can't take the memory pins themselves, whose 25 fF each would double its load.
# Leaves behind the BIST clock gate are passed by.
proc ungated {net port_net} {
  while {$net ne $port_net} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set leaves {}
foreach net [$block getNets] {
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match {SDF*} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {$sinks && $driver ne "" && [string match {BUF*} [[$driver getMaster] getName]] && [ungated $net $clock_net]} {
    lappend leaves $driver
  }
}
if {![llength $leaves]} {
  error "cts: the clock tree has no ungated leaf"
}

set memories [dict create]
foreach iterm $memory_pins {
  dict lappend memories [$iterm getInst] $iterm
}
set index 0
dict for {memory pins} $memories {
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_memory_$index"]
  set net [odb::dbNet_create $block "clknet_memory_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s beside %s, %.1f um away" [$memory getName] [$buffer getName] \
    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  incr index
}
global_connect

# clock buffers beside the straps
# A clock buffer switches every cycle and draws the most current of any cell. Where the
# tree builder puts one at the end of a row that a memory's halo cuts off, its current
# runs along several microns of the thin M1 and M2 rails to the next strap, which makes
# the slice's worst static drop. Each clock buffer moves within its row to the nearest
# point where both rails of the row rise to the M5 straps; the legalizer below settles it.
proc rail_taps {net_name} {
  # x of every via that takes this net's rails up from M2, by rail height
  set block [ord::get_db_block]
  set taps [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL" || $via eq ""} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M2"} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend taps $y [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return $taps
}

proc nearest_tap {taps y x} {
  # the rail tap nearest x on the rail at y, or "" without one
  set best ""
  if {[dict exists $taps $y]} {
    foreach tap [dict get $taps $y] {
      if {$best eq "" || abs($tap - $x) < abs($best - $x)} {
        set best $tap
      }
    }
  }
  return $best
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set power_taps [rail_taps VDD]
set ground_taps [rail_taps VSS]
set moved 0
set farthest 0.0
foreach inst [$block getInsts] {
  if {![string match {clkbuf_*} [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set width [expr {[$box xMax] - [$box xMin]}]
  # the row's two rails: bottom and top edge of the cell
  set rails [list [$box yMin] [$box yMax]]
  set ends {}
  foreach rail $rails {
    foreach taps [list $power_taps $ground_taps] {
      set tap [nearest_tap $taps $rail $x]
      if {$tap ne ""} {
        lappend ends $tap
      }
    }
  }
  if {[llength $ends] < 2} continue
  set target [expr {([tcl::mathfunc::min {*}$ends] + [tcl::mathfunc::max {*}$ends]) / 2}]
  if {abs($target - $x) <= $width} continue
  set distance [expr {abs($target - $x) / double($dbu)}]
  set farthest [expr {max($farthest, $distance)}]
  $inst setLocation [expr {$target - $width / 2}] [$box yMin]
  incr moved
}
puts [format "cts: %d clock buffers moved beside the straps, the farthest by %.2f um" $moved $farthest]

# constraints against the built tree
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $::env(REPORTS_DIR)/cts_skew.txt
report_clock_latency > $::env(REPORTS_DIR)/cts_latency.txt

# repair
# scan_en and test_mode are free for hold repair, so that the shift paths between
# neighbouring flops get their hold buffers too
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]
detailed_placement
check_placement
estimate_parasitics -placement

stage_report 7_cts
write_db $::env(RESULTS_DIR)/7_cts.odb
write_def $::env(RESULTS_DIR)/7_cts.def
