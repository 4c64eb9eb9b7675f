source [file join [file dirname [info script]] flat_load.tcl]

# arrival at every register of a group
# the latest rising arrival from the group's scan clock port, through the top's tree and
# each slice's own, at every flop and lockup latch; clock gates and memories are left out
proc group_latencies {group} {
  set clock [get_clocks scan_clk$group]
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set latencies {}
  set missing {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set instance [$pin instance]
    set cell [get_property $instance ref_name]
    if {[string match ICG* $cell] || $cell in $::env(FLAT_MEMORIES)} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
      lappend missing [get_full_name $pin]
      continue
    }
    lappend latencies [list [expr {[sta::time_sta_ui [$path arrival]] - $edge}] [get_full_name $pin] $cell]
  }
  list [lsort -real -index 0 $latencies] $missing
}

# where a register sits
proc owner {pin} {
  if {[regexp {^(u_slice[0-9]+)/} $pin -> slice]} {
    return $slice
  }
  return top
}

set report [open $::env(SKEW_REPORT).new w]
puts $report "clock skew within the scan groups in shift mode, $::env(FLAT_CORNER) corner, every flop and lockup latch of the top and the slices"
puts $report ""
puts $report [format "%-6s %-10s %9s %9s %9s %9s %9s %9s" group clock top slices min_ps mean_ps max_ps skew_ps]
set faults {}
set details {}
foreach group {0 1 2 3} {
  lassign [group_latencies $group] latencies missing
  foreach pin $missing {
    lappend faults "$pin has no arrival of scan_clk$group"
  }
  if {![llength $latencies]} {
    lappend faults "scan_clk$group reaches no register"
    continue
  }
  set counts [dict create]
  set spans [dict create]
  foreach entry $latencies {
    lassign $entry latency pin
    set where [owner $pin]
    dict incr counts $where
    if {![dict exists $spans $where]} {
      dict set spans $where [list $latency $latency]
    } else {
      lassign [dict get $spans $where] low high
      dict set spans $where [list [expr {min($low, $latency)}] [expr {max($high, $latency)}]]
    }
  }
  set top_count [expr {[dict exists $counts top] ? [dict get $counts top] : 0}]
  set slice_count [expr {[llength $latencies] - $top_count}]
  lassign [lindex $latencies 0] low low_pin low_cell
  lassign [lindex $latencies end] high high_pin high_cell
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies {lindex $entry 0}]] / [llength $latencies]}]
  set skew [expr {$high - $low}]
  puts $report [format "%-6d %-10s %9d %9d %9.1f %9.1f %9.1f %9.1f" $group scan_clk$group $top_count $slice_count $low $mean $high $skew]
  lappend details "group $group"
  foreach where [lsort [dict keys $spans]] {
    lassign [dict get $spans $where] from to
    lappend details [format "  %-9s %6d registers from %6.1f to %6.1f ps" $where [dict get $counts $where] $from $to]
  }
  foreach {label entries} [list earliest [lrange $latencies 0 2] latest [lreverse [lrange $latencies end-2 end]]] {
    foreach entry $entries {
      lassign $entry latency pin cell
      lappend details [format "  %-9s %6.1f ps %s (%s)" $label $latency $pin $cell]
    }
  }
  if {$skew > $::env(SKEW_LIMIT)} {
    lappend faults [format "group %d has %.1f ps of skew" $group $skew]
  }
}
puts $report ""
puts $report [join $details \n]
puts $report ""
if {[llength $faults]} {
  puts $report "FAIL: [join $faults {; }]"
} else {
  puts $report "pass: every group within $::env(SKEW_LIMIT) ps"
}
close $report
file rename -force $::env(SKEW_REPORT).new $::env(SKEW_REPORT)

if {[llength $faults]} {
  error "shift skew: [join $faults {; }]"
}
