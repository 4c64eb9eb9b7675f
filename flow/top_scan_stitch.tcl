source $::env(FLOW_DIR)/top_load.tcl
read_db $::env(INPUT_ODB)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count $::env(SCAN_CHAINS)

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "top scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# a net that nothing reads goes, with the buffers and tie cells behind it
proc remove_unread {net} {
  if {[llength [$net getBTerms]]} return
  set source ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    }
  }
  set upstream ""
  if {$source ne ""} {
    if {![regexp {^(BUF|TIE)} [[$source getMaster] getName]]} return
    set input [$source findITerm A]
    if {$input ne "NULL"} {
      set upstream [$input getNet]
    }
    odb::dbInst_destroy $source
  }
  odb::dbNet_destroy $net
  if {$upstream ne "" && $upstream ne "NULL"} {
    remove_unread $upstream
  }
}

proc join_input {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    remove_unread $old
  }
  $iterm connect $net
}

# slices and groups
# slices 2n and 2n + 1 form scan group n, and the top's own flops join group 0
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(\d+)\D*$} [$inst getName] -> number]} {
    dict set slices $number $inst
  }
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
  error "top scan stitch: bmu_slice instances [dict keys $slices], expected slices 0 to 7"
}

# slice chains
set slice_chains [dict create]
set chain_file [open $::env(SLICE_CHAINS)]
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> number]} {
    set current $number
    dict set slice_chains $current {}
  } elseif {[regexp {^\s+(\S+)} $line -> name]} {
    dict lappend slice_chains $current $name
  }
}
close $chain_file
if {[dict size $slice_chains] != $count} {
  error "top scan stitch: $::env(SLICE_CHAINS) has [dict size $slice_chains] chains, the top stitches $count"
}

# top flops with their places, and whether they are on group 0's clock
set group_clock [[[dict get $slices 0] findITerm clk] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {[string match {SDFH*} [[$inst getMaster] getName]]} {
    lappend flops [list [$inst getName] {*}[centre [$inst getBBox]] \
      [expr {[[$inst findITerm CLK] getNet] eq $group_clock}]]
  }
}
if {[llength $flops] < $count} {
  error "top scan stitch: [llength $flops] scan flops for $count chains"
}

# segments by location
# the flops are cut in halves along the longer side of their spread until there are
# as many parts as chains, so the segments differ by one flop at most. Each segment
# starts at the flop nearest its scan input port and goes on to the nearest flop left.
# The first flop is one on group 0's clock, which times the scan inputs in every mode,
# because an APB register there would make the port a crossing into pclk.
proc bisect {flops parts} {
  if {$parts == 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $flops]
  set first [expr {$parts / 2}]
  set cut [expr {[llength $flops] * $first / $parts}]
  concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [bisect [lrange $sorted $cut end] [expr {$parts - $first}]]
}

# the longer segments go to the chains whose slice segments are shorter
set parts [lsort -integer -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} \
  [bisect $flops $count]]
set by_slice_length [lsort -integer -index 1 [lmap i [lsort -integer [dict keys $slice_chains]] {
  list $i [llength [dict get $slice_chains $i]]
}]]
set assigned [dict create]
foreach part $parts pair $by_slice_length {
  dict set assigned [lindex $pair 0] $part
}

set segments {}
set top_wire 0
for {set i 0} {$i < $count} {incr i} {
  set left [dict get $assigned $i]
  set bpin [lindex [[$block findBTerm "scan_in\[$i\]"] getBPins] 0]
  lassign [centre [$bpin getBBox]] x y
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $left {
      if {![llength $order] && ![lindex $flop 3]} {
        incr index
        continue
      }
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if {$best_distance < 0} {
      error "top scan stitch: segment $i has no flop on group 0's clock"
    }
    lassign [lindex $left $best] name x y
    lappend order $name
    incr top_wire $best_distance
    set left [lreplace $left $best $best]
  }
  # a segment must not end on the first stage of a synchronizer
  if {[string match {*meta*} [lindex $order end]] && [llength $order] > 1} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  lappend segments $order
}

# lockup latches
# a latch sits where a chain passes from one group to the next. It is open while the
# launching group's clock is low, so the receiving group, whose shift edge comes 1.25 ns
# later, still sees the old bit. It stands by the receiving slice's scan input.
proc lockup_place {inst iterm slice} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set gap [expr {round(2.0 * $dbu)}]
  lassign [centre [$iterm getBBox]] x y
  set box [$slice getBBox]
  set master [$inst getMaster]
  set x [expr {$x - [$master getWidth] / 2}]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - $gap - [$master getHeight]}]
  } else {
    set y [expr {[$box yMax] + $gap}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  list $x $y
}

set latch_master [$db findMaster $::env(LOCKUP_LATCH)]
if {$latch_master eq "NULL"} {
  error "top scan stitch: no cell $::env(LOCKUP_LATCH)"
}

# stitching
set latches {}
set targets [dict create]
set chains {}
for {set i 0} {$i < $count} {incr i} {
  set elements {}
  set previous [port_net "scan_in\[$i\]"]
  foreach name [lindex $segments $i] {
    set inst [$block findInst $name]
    join_input [$inst findITerm SI] $previous
    set previous [output_net $inst QN]
    lappend elements [list flop 0 $name]
  }

  for {set s 0} {$s < 8} {incr s} {
    set slice [dict get $slices $s]
    set group [expr {$s / 2}]
    set input [$slice findITerm "scan_in\[$i\]"]
    if {$s > 0 && $group != ($s - 1) / 2} {
      set launching [dict get $slices [expr {$s - 1}]]
      set name "scan_lockup_slice${s}_chain$i"
      set latch [odb::dbInst_create $block $latch_master $name]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$launching findITerm clk] getNet]
      set previous [odb::dbNet_create $block ${name}_out]
      [$latch findITerm Q] connect $previous
      dict set targets $name [lockup_place $latch $input $slice]
      lappend latches $latch
      lappend elements [list latch [expr {$group - 1}] $name]
    }
    join_input $input $previous
    set previous [output_net $slice "scan_out\[$i\]"]
    foreach name [dict get $slice_chains $i] {
      lappend elements [list flop $group "[$slice getName]/$name"]
    }
  }

  # the RTL ties each scan output low, and the tie goes once the port leaves it
  set port [$block findBTerm "scan_out\[$i\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    remove_unread $old
  }
  $port connect $previous
  lappend chains $elements
}

global_connect

# the latches are legalized with the rest and then held where they stand
detailed_placement
set moved 0
foreach latch $latches {
  lassign [dict get $targets [$latch getName]] x y
  lassign [$latch getLocation] lx ly
  set moved [expr {max($moved, abs($lx - $x) + abs($ly - $y))}]
  $latch setPlacementStatus FIRM
}

# hand-off
set handoff [open $::env(SCAN_HANDOFF) w]
puts $handoff "scan chains of bmu, written by flow/top_scan_stitch.tcl"
puts $handoff "slice segments from $::env(SLICE_CHAINS)"
puts $handoff ""
puts $handoff "group 0: scan_clk0, the top's own flops, u_slice0 and u_slice1"
puts $handoff "group 1: scan_clk1, u_slice2 and u_slice3"
puts $handoff "group 2: scan_clk2, u_slice4 and u_slice5"
puts $handoff "group 3: scan_clk3, u_slice6 and u_slice7"
puts $handoff ""
puts $handoff "shift: test_mode 1, scan_en 1. The scan clocks have a period of 5 ns and are staggered"
puts $handoff "by 1.25 ns: scan_clk0 rises at 0 ns, scan_clk1 at 1.25 ns, scan_clk2 at 2.5 ns and"
puts $handoff "scan_clk3 at 3.75 ns."
puts $handoff "capture: test_mode 1, scan_en 0. A capture pulses one group's scan clock while the"
puts $handoff "other three are held low. No two groups capture on one edge."
puts $handoff "lockup latches: $::env(LOCKUP_LATCH), open while its clock is low and clocked by the"
puts $handoff "launching group's clock, between slices 1 and 2, 3 and 4, and 5 and 6 of every chain."
puts $handoff "Each scan flop drives QN, so a bit is inverted at every flop. Latches do not invert."
puts $handoff "Bits shift in at scan_in and out at scan_out, in the order listed. Each line under a"
puts $handoff "chain gives an element's kind, its scan group and its instance."
for {set i 0} {$i < $count} {incr i} {
  set elements [lindex $chains $i]
  set flop_count [llength [lsearch -all -index 0 $elements flop]]
  set latch_count [llength [lsearch -all -index 0 $elements latch]]
  puts $handoff ""
  puts $handoff [format "chain %d: scan_in\[%d\] to scan_out\[%d\], %d flops, %d latches, %s" $i $i $i \
    $flop_count $latch_count [expr {$flop_count % 2 ? "inverting" : "not inverting"}]]
  foreach element $elements {
    lassign $element kind group name
    puts $handoff [format "  %-5s %d %s" $kind $group [string map {\\ ""} $name]]
  }
}
close $handoff

set lengths [lmap segment $segments {llength $segment}]
puts [format "top scan stitch: %d chains, top segments of %d to %d flops, %.0f um between them, %d lockup latches, moved %.1f um at most" \
  $count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [expr {$top_wire / double($dbu)}] \
  [llength $latches] [expr {$moved / double($dbu)}]]

write_db $::env(RESULTS_DIR)/bmu_scan_stitch.odb
write_def $::env(RESULTS_DIR)/bmu_scan_stitch.def
