source [file join [file dirname [info script]] flat_load.tcl]

# bist mode holds each block's select register at 1, whose QN drives the complement
if {$mode eq "bist"} {
  foreach instance $::env(FLAT_INSTANCES) {
    set pins [get_pins -quiet $instance/$::env(FLAT_BIST_SELECT)]
    if {[llength $pins] != 1} {
      error "flat_timing: $instance has no single pin $::env(FLAT_BIST_SELECT)"
    }
    set_case_analysis 0 $pins
  }
}

# results in ps
set report $::env(FLAT_REPORT)
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $value]} {
    error "flat_timing: no slack in mode $mode, the timer gave '$value'"
  }
}

# Paths between registers are judged. A port's budget counts from the mean clock arrival of its
# clock's registers, which here are the slices' too, so port paths differ from the top's sign-off
# and are only shown. Latch ends are left out, since lockup latches borrow up to a slack of zero.
set starts [all_registers -clock_pins]
set ends [all_registers -edge_triggered -data_pins]
foreach side {max min} {
  set path [lindex [find_timing_paths -from $starts -to $ends -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq "" || ![string is double -strict [get_property $path slack]]} {
    error "flat_timing: no $side path between registers in mode $mode"
  }
  set worst($side) [get_property $path slack]
  set from($side) [get_full_name [get_property $path startpoint]]
  set to($side) [get_full_name [get_property $path endpoint]]
}
set stream [open $report.new w]
puts $stream [format "flat %s %s between registers setup %.2f hold %.2f, all paths setup %.2f tns %.2f hold %.2f tns %.2f" \
  $::env(FLAT_CORNER) $mode $worst(max) $worst(min) $setup_wns $setup_tns $hold_wns $hold_tns]
puts $stream "  setup from $from(max) to $to(max)"
puts $stream "  hold from $from(min) to $to(min)"
close $stream
report_parasitic_annotation >> $report.new
report_checks -path_delay max -group_path_count 10 -format end >> $report.new
report_checks -path_delay min -group_path_count 10 -format end >> $report.new
report_checks -from $starts -to $ends -path_delay max -format full_clock_expanded >> $report.new
report_checks -from $starts -to $ends -path_delay min -format full_clock_expanded >> $report.new
report_checks -path_delay max -format full_clock_expanded >> $report.new
report_checks -path_delay min -format full_clock_expanded >> $report.new
file rename -force $report.new $report
