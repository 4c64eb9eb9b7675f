# A clock buffer switches every cycle and draws the most current of any cell. Where the
# tree builder puts one at the end of a row that a macro's halo cuts off, its current
# runs along microns of the thin M1 and M2 rails to the next strap, which makes the
# worst static drop. Each clock buffer moves within its row to the nearest point where
# both rails of the row rise to the M5 straps, ahead of legalization.

# x of every via that takes a net's rails up from M2, by rail height
proc rail_taps {net_name} {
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

# the rail tap nearest x on the rail at y, or "" without one
proc nearest_tap {taps y x} {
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

proc move_clock_buffers_to_straps {} {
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
    set ends {}
    foreach rail [list [$box yMin] [$box yMax]] {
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
    set farthest [expr {max($farthest, abs($target - $x) / double($dbu))}]
    $inst setLocation [expr {$target - $width / 2}] [$box yMin]
    incr moved
  }
  puts [format "cts: %d clock buffers moved beside the straps, the farthest by %.2f um" $moved $farthest]
}
