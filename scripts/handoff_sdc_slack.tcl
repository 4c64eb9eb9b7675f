source $::env(FLOW_DIR)/$::env(HANDOFF_LOAD)
read_db $::env(HANDOFF_DB)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# constraints
# The project's file is read as the flow reads it. The hand-off file is read alone, with neither
# the mode nor the flag of the built tree, so that it shows whether it stands by itself.
set constraints $::env(CHECK_CONSTRAINTS)
puts "handoff check: reading $constraints constraints"
if {$constraints eq "project"} {
  set ::clock_tree_built 1
  source $::env(FLOW_DIR)/timing.tcl
  set_propagated_clock [all_clocks]
} else {
  unset ::SIGNOFF_MODE ::env(SIGNOFF_MODE)
  read_sdc $::env(CHECK_SDC)
}
puts "handoff check: constraints read"

proc find_scene {name} {
  foreach scene [sta::scenes] {
    if {[$scene name] eq $name} {
      return $scene
    }
  }
  error "handoff check: no corner $name"
}

proc ps {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

# worst and total negative slack
set result [open $::env(CHECK_RESULT).new w]
puts $result "constraints $constraints"
foreach {check side corner} [list setup max $::env(HANDOFF_SETUP_CORNER) hold min $::env(HANDOFF_HOLD_CORNER)] {
  set scene [find_scene $corner]
  set worst [sta::worst_slack_scene $scene $side]
  set total [sta::total_negative_slack_scene_cmd $scene $side]
  if {![string is double -strict $worst] || ![string is double -strict $total]} {
    error "handoff check: no $check slack at $corner"
  }
  puts $result "$check $corner [ps $worst] [ps $total]"
}

# electrical limits, worst slack of each
puts $result [format "limits %.3f %.3f %.3f" [sta::max_slew_check_slack] [sta::max_fanout_check_slack] \
  [sta::max_capacitance_check_slack]]

# worst slack of each port
proc port_slack {port direction side corner} {
  set worst ""
  foreach end [find_timing_paths $direction $port -scenes $corner -path_delay $side -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  format %.3f $worst
}
foreach {direction ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
  foreach port $ports {
    puts $result [format "port %s %s %s" [get_full_name $port] \
      [port_slack $port $direction max $::env(HANDOFF_SETUP_CORNER)] \
      [port_slack $port $direction min $::env(HANDOFF_HOLD_CORNER)]]
  }
}
close $result
file rename -force $::env(CHECK_RESULT).new $::env(CHECK_RESULT)
