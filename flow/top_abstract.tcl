source $::env(FLOW_DIR)/top_load.tcl
read_db $::env(INPUT_ODB)

# the chip routes over the block only above its supply layers
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# obstructions of the L
# The abstract blocks the whole bounding box on every layer, the north-east quarter
# included, which the chip keeps for the queue scheduler and where the APB and test
# pins are reached. Each obstruction is cut down to the die's outline, a rectangle
# for each band of the outline between two of its corners' heights.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set corners [lmap point [[$block getDieAreaPolygon] getPoints] { split $point }]
set heights [lsort -unique -integer [lmap corner $corners { lindex $corner 1 }]]
set outline {}
for {set band 1} {$band < [llength $heights]} {incr band} {
  set low [lindex $heights [expr {$band - 1}]]
  set high [lindex $heights $band]
  set middle [expr {($low + $high) / 2.0}]
  set crossings {}
  foreach start $corners end [concat [lrange $corners 1 end] [list [lindex $corners 0]]] {
    lassign $start x0 y0
    lassign $end x1 y1
    if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
      lappend crossings $x0
    }
  }
  foreach {left right} [lsort -integer $crossings] {
    lappend outline [format "RECT %.3f %.3f %.3f %.3f ;" [expr {double($left) / $unit}] \
      [expr {double($low) / $unit}] [expr {double($right) / $unit}] [expr {double($high) / $unit}]]
  }
}

set stream [open $::env(VIEW_LEF)]
set lines [split [read $stream] \n]
close $stream
set inside 0
set cut 0
set result {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
    set inside 0
  }
  if {$inside && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent x0 y0 x1 y1]} {
    set die [$block getDieArea]
    lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] box_x0 box_y0 box_x1 box_y1
    if {round($x0 * $unit) > $box_x0 || round($x1 * $unit) < $box_x1 || round($y0 * $unit) > $box_y0 || round($y1 * $unit) < $box_y1} {
      error "top_abstract: an obstruction short of the bounding box, $line"
    }
    foreach rect $outline {
      lappend result "$indent$rect"
    }
    incr cut
    continue
  }
  lappend result $line
}
if {$cut == 0} {
  error "top_abstract: the abstract has no obstruction to cut to the outline"
}
set stream [open $::env(VIEW_LEF) w]
puts -nonewline $stream [join $result \n]
close $stream
puts "top_abstract: $cut obstructions cut to the outline, [llength $outline] rectangles each"
