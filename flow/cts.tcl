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
source $::env(FLOW_DIR)/clock_buffers.tcl
move_clock_buffers_to_straps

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
