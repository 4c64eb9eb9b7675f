source $::env(FLOW_DIR)/top_load.tcl
read_db $::env(INPUT_ODB)
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/top_report.tcl

# group trees
# each clock multiplexer at T's centre is the root of its group's tree, and the slices'
# clk pins are sinks with the insertion delay that their views give.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_MAX_SLEW)

# APB tree in shift
# in shift and capture the APB registers take scan_clk0 through their own multiplexer,
# beside group 0's. The tree builder sees pclk apart from clk and leaves the APB tree
# far earlier than group 0's, so buffers after the APB multiplexer make up the difference.
proc find_mux {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "top cts: no clock multiplexer $name"
}

proc arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "top cts: no clock arrives at [get_full_name $pin]"
  }
  sta::time_sta_ui [$path arrival]
}

# mean latency of a clock's flops behind the multiplexer output
proc tree_latency {clock mux} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set root [arrival [get_pins -of_objects [get_cells [$mux getName]] -filter "direction == output"]]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock] -edge_triggered] {
    if {[get_property [$pin instance] is_macro]} continue
    set total [expr {$total + [arrival $pin] - $root}]
    incr count
  }
  expr {$total / $count}
}

set core_mux [find_mux {g_group_clock[0].u_clock_mux.u_mux}]
set apb_mux [find_mux {u_apb_clock_mux.u_mux}]
set core_latency [tree_latency clk $core_mux]
set apb_before [tree_latency pclk $apb_mux]
set apb_net [[$apb_mux findITerm Y] getNet]
lassign [$apb_mux getLocation] x y
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
set delays {}
set apb_latency $apb_before
set step 0.0
while {$core_latency - $apb_latency > $step / 2} {
  set index [llength $delays]
  lappend delays [insert_buffer -net [$apb_net getName] -buffer_cell $::env(CTS_DELAY_BUFFER) \
    -buffer_name apb_shift_delay$index -net_name apb_shift_net$index -location $location]
  set previous $apb_latency
  set apb_latency [tree_latency pclk $apb_mux]
  set step [expr {$apb_latency - $previous}]
  if {$step <= 0} {
    error "top cts: a buffer after the APB multiplexer adds no delay"
  }
}
foreach inst $delays {
  set_dont_touch [get_cells [get_full_name $inst]]
}
puts [format "top cts: group 0 flops %.1f ps, APB flops %.1f ps behind their multiplexers, %.1f ps with %d buffers" \
  $core_latency $apb_before $apb_latency [llength $delays]]

# port registers clocked early
# The port paths count from the mean arrival of the tree, less the derates on both clock
# paths, and their hold at the fast corner then needs more delay than their setup at the
# slow corner leaves. Where PORT_CLOCK_LEVELS is set, the registers behind the ingress
# and release inputs take their clock that many tree levels earlier, from a buffer of
# their own beside them, which also gives their next stage the time.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc advance_port_clocks {levels} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # registers reached from the ports through logic alone
  set frontier {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [regexp {^(alloc_req_|rel_)} [$bterm getName]]} {
      lappend frontier [$bterm getNet]
    }
  }
  set seen [dict create]
  set registers [dict create]
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[regexp {^(SDF|DFF)} [$master getName]]} {
        dict set registers [$inst getName] $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  set groups [dict create]
  dict for {name inst} $registers {
    set iterm [$inst findITerm CLK]
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  set added 0
  set moved 0
  foreach leaf_name [dict keys $groups] {
    set net [$block findNet $leaf_name]
    set source $net
    for {set level 0} {$level < $levels} {incr level} {
      set driver [net_driver $source]
      if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} break
      set source [[$driver findITerm A] getNet]
    }
    if {$source eq $net} continue
    set sinks [dict get $groups $leaf_name]
    set x 0
    set y 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] sx sy
      incr x $sx
      incr y $sy
    }
    set count [llength $sinks]
    set master [[net_driver $net] getMaster]
    set buffer [odb::dbInst_create $block $master "clkbuf_port_$added"]
    set output [odb::dbNet_create $block "clknet_port_$added"]
    $output setSigType CLOCK
    $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $output
    }
    incr added
    incr moved $count
  }
  puts "top cts: $moved port registers on $added buffers of their own, $levels levels up the tree"
}

if {[info exists ::env(PORT_CLOCK_LEVELS)] && $::env(PORT_CLOCK_LEVELS) ne ""} {
  advance_port_clocks $::env(PORT_CLOCK_LEVELS)
}

# clock buffers beside the straps
source $::env(FLOW_DIR)/clock_buffers.tcl
move_clock_buffers_to_straps

# constraints against the built tree
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_report cts_tree

# repair
# scan_en is free for hold repair, so that the shift paths between neighbouring flops
# and through the lockup latches get their hold buffers too. test_mode stays at 0,
# since freed it would open the reset bypass to the APB outputs, which no repair meets.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]
detailed_placement
check_placement
estimate_parasitics -placement

stage_report cts
write_db $::env(RESULTS_DIR)/bmu_cts_func.odb
