source $::env(FLOW_DIR)/top_load.tcl
read_db $::env(INPUT_ODB)

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set pattern $::env(CHAIN_END_AVOID)

# A top segment that ends on a slice's reset register drives that slice's scan_in from a
# copy of the reset, and a timing model then sees two of its pins switch as one. Such a
# register trades places in the chain with the flop before it. Cells stay where they are,
# and only three inputs change nets: the two flops' scan inputs, and the input of the
# buffers that carry the scan path alone to the slice, which keep their long route.
set file [open $::env(CHAIN_FILE)]
set lines [split [string trimright [read $file] \n] \n]
close $file

set names [dict create]
foreach inst [$block getInsts] {
  dict set names [string map {\\ ""} [$inst getName]] $inst
}

proc find_inst {name} {
  global names
  if {![dict exists $names $name]} {
    error "chain eco: no instance $name in the layout"
  }
  dict get $names $name
}

# the first of the buffers that carry a scan input alone, whose input can be moved to
# another driver without touching any other load
proc scan_only_input {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} break
    set sinks {}
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend sinks $other
      } elseif {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {[llength $sinks] != 1 || $driver eq ""} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set iterm [$inst findITerm A]
  }
  return $iterm
}

set chain ""
set swaps {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^chain (\d+):} $line -> number]} {
    set chain $number
    continue
  }
  if {![regexp {^\s+(flop|latch)\s+\d+\s+(\S+)} $line -> kind name]} continue
  if {![regexp {^(u_slice\d+)/} $name -> slice]} continue
  set last [lindex $lines [expr {$index - 1}]]
  if {![regexp {^\s+flop\s+\d+\s+(\S+)} $last -> last_name]} continue
  if {[string match u_slice* $last_name] || ![string match $pattern $last_name]} continue
  set before [lindex $lines [expr {$index - 2}]]
  regexp {^\s+flop\s+(\d+)} $last -> last_group
  if {![regexp {^\s+flop\s+(\d+)\s+(\S+)} $before -> before_group before_name] || $before_group != $last_group
      || [string match u_slice* $before_name] || [string match $pattern $before_name]} {
    error "chain eco: chain $chain ends its top segment on $last_name after $before, which cannot take its place"
  }
  lappend swaps [list $chain $slice [expr {$index - 2}] $before_name [expr {$index - 1}] $last_name]
}

set record [open $::env(RESULTS_DIR)/chain_eco.txt w]
global_route -start_incremental
set touched {}
foreach swap $swaps {
  lassign $swap chain slice before_index before_name last_index last_name
  set before [find_inst $before_name]
  set last [find_inst $last_name]
  set scan_pin [scan_only_input [[find_inst $slice] findITerm "scan_in\[$chain\]"]]
  set before_in [$before findITerm SI]
  set last_in [$last findITerm SI]
  set into_before [$before_in getNet]
  set into_last [$last_in getNet]
  set into_scan [$scan_pin getNet]

  # the last flop moves ahead of the one before it
  foreach iterm [list $before_in $last_in $scan_pin] {
    $iterm disconnect
  }
  $last_in connect $into_before
  $before_in connect $into_scan
  $scan_pin connect $into_last
  lappend touched $into_before $into_last $into_scan

  set lines [lreplace $lines $before_index $last_index [lindex $lines $last_index] [lindex $lines $before_index]]
  puts $record "chain $chain: $last_name now comes before $before_name, whose output reaches $slice scan_in\[$chain\]\
    at [[$scan_pin getInst] getName] [[$scan_pin getMTerm] getName] by net [$into_last getName]"
}
if {![llength $swaps]} {
  puts $record "no top segment ends on $pattern"
}
close $record

foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/chain_eco_congestion.rpt
set drc $::env(RESULTS_DIR)/chain_eco_drc.rpt
file delete $drc
detailed_route -output_drc $drc -droute_end_iter $::env(DRC_ITERATIONS) -verbose 1
set stream [open $drc]
set count [regexp -all {violation type:} [read $stream]]
close $stream
if {$count} {
  error "chain eco: $count router violations left, see $drc"
}

if {[llength $swaps]} {
  lset lines 0 "[lindex $lines 0], reordered by grade/chain_eco.tcl"
}
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file [join $lines \n]
close $file
write_db $::env(RESULTS_DIR)/$::env(OUTPUT_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(OUTPUT_NAME).def
