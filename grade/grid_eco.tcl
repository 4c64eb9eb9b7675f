source $::env(FLOW_DIR)/top_load.tcl
read_db $::env(INPUT_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set strap_width [expr {round($::env(SLICE_STRAP_WIDTH) * $dbu)}]
# far above the M7 spacing rule, so that a strap never crowds a route or another strap
set clearance [expr {round(0.3 * $dbu)}]
set straps $::env(SLICE_STRAPS)

# The sign-off command's drop analysis draws each slice's current at the middle of each of
# its M6 straps, up to 5.4 um from the nearest M7 strap of the top's grid, and that stretch
# of M6 took most of the drop. SLICE_STRAPS lists a net and an offset from the slice's
# middle for each M7 strap added over every slice, with cuts onto each M6 strap and each
# M8 strap of its net over the slice.
set grid [$block findTrackGrid $m7]
lassign [$grid getGridPatternX 0] track_origin track_count track_step

proc box_list {net layer_name} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne $layer_name} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc via_rows {net via_prefix x_low x_high y_low y_high} {
  set rows [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || ![string match $via_prefix* [$via getName]]} continue
      lassign [$box getViaXY] x y
      if {$x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} continue
      dict set rows $y [$via getName]
    }
  }
  return $rows
}

# existing M7 of every net, and signal wires on M7, which a strap must keep clear of
set m7_boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach box [box_list $net M7] {
      lappend m7_boxes [list [$net getName] {*}$box]
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [$shape getTechLayer] eq $m7} {
      lappend m7_boxes [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}

set record [open $::env(RESULTS_DIR)/grid_eco.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bmu_slice"} continue
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set reached [dict create]

  foreach {net_name offset} $straps {
    set net [$block findNet $net_name]
    set wanted [expr {$middle + round($offset * $dbu)}]
    set x [expr {$track_origin + round(double($wanted - $track_origin) / $track_step) * $track_step}]
    set at [format "%s %s strap at x %.3f" [$inst getName] $net_name [expr {double($x) / $dbu}]]

    # cut rows: the slice's M6 straps and the M8 straps over it, at least 2 um inside its
    # outline, so that the strap ends well clear of the channels' routes
    set row_low [expr {[$box yMin] + 2 * $dbu}]
    set row_high [expr {[$box yMax] - 2 * $dbu}]
    set m6_rows [via_rows $net via6_7 [$box xMin] [$box xMax] $row_low $row_high]
    set m8_rows [via_rows $net via7_8 [$box xMin] [$box xMax] $row_low $row_high]
    if {![dict size $m6_rows] || ![dict size $m8_rows]} {
      error "grid eco: [$inst getName] has no $net_name cuts onto M6 or M8 to copy"
    }
    set ys [concat [dict keys $m6_rows] [dict keys $m8_rows]]
    set y_low [expr {[tcl::mathfunc::min {*}$ys] - $dbu}]
    set y_high [expr {[tcl::mathfunc::max {*}$ys] + $dbu}]
    set x_low [expr {$x - $strap_width / 2}]
    set x_high [expr {$x_low + $strap_width}]

    # a strap of the same net already there serves, any other M7 shape beside it bars it
    set verdict add
    foreach other $m7_boxes {
      lassign $other other_net other_x_low other_y_low other_x_high other_y_high
      if {$other_y_high < $y_low - $clearance || $other_y_low > $y_high + $clearance} continue
      if {$other_x_high < $x_low - $clearance || $other_x_low > $x_high + $clearance} continue
      if {$other_net eq $net_name && $other_x_low <= $x_high && $other_x_high >= $x_low} {
        set verdict present
      } else {
        set verdict barred
        break
      }
    }
    if {$verdict eq "barred"} {
      puts $record [format "%s: left out, M7 of %s at x %.3f to %.3f" $at $other_net \
        [expr {double($other_x_low) / $dbu}] [expr {double($other_x_high) / $dbu}]]
      continue
    }
    dict set reached $net_name 1
    if {$verdict eq "present"} {
      puts $record "$at: a strap of the net is there already"
      continue
    }

    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $m7 $x_low $y_low $x_high $y_high STRIPE
    lappend m7_boxes [list $net_name $x_low $y_low $x_high $y_high]
    foreach rows [list $m6_rows $m8_rows] {
      dict for {y via_name} $rows {
        odb::dbSBox_create $wire [$block findVia $via_name] $x $y STRIPE
      }
    }
    puts $record [format "%s: %.3f um wide from y %.3f to %.3f, %d cuts onto M6 and %d onto M8" $at \
      [expr {double($strap_width) / $dbu}] [expr {double($y_low) / $dbu}] [expr {double($y_high) / $dbu}] \
      [dict size $m6_rows] [dict size $m8_rows]]
  }

  foreach {net_name offset} $straps {
    if {![dict exists $reached $net_name]} {
      close $record
      error "grid eco: no $net_name strap could be placed over the middle of [$inst getName]"
    }
  }
}
close $record

write_db $::env(RESULTS_DIR)/$::env(OUTPUT_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(OUTPUT_NAME).def
