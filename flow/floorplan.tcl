source $::env(FLOW_DIR)/load.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)
source $::env(FLOW_DIR)/timing.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc snap {value step} {
  expr {round(double($value) / $step) * $step}
}

proc snap_up {value step} {
  expr {ceil(double($value) / $step - 1e-9) * $step}
}

# memory columns
# listed west to east, each from south to north. The first column stands on the
# west edge, the others form two back-to-back pairs, so that all pins face an aisle.
set columns {
  {east fakeram7_256x34 fakeram7_256x34 fakeram7_256x34}
  {west fakeram7_256x34 fakeram7_256x34 fakeram7_256x34}
  {east fakeram7_256x34 fakeram7_256x34 fakeregfile_128x64}
  {west fakeram_256x64 fakeregfile_128x64 fakeregfile_128x64}
  {east fakeram_256x64 fakeregfile_128x64}
}
set halo $::env(MACRO_HALO)
set stack_gap $::env(MACRO_STACK_GAP)
set spine_gap $::env(MACRO_SPINE_GAP)
set north_channel $::env(NORTH_CHANNEL)
set core_margin $::env(CORE_MARGIN)

# cell and macro areas
set cell_area 0.0
set macro_area 0.0
set memories [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    dict lappend memories [$master getName] [$inst getName]
    set macro_area [expr {$macro_area + $width * $height}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

set wanted [dict create]
foreach column $columns {
  foreach name [lrange $column 1 end] {
    dict incr wanted $name
  }
}
foreach name [lsort -unique [concat [dict keys $wanted] [dict keys $memories]]] {
  set found [expr {[dict exists $memories $name] ? [llength [dict get $memories $name]] : 0}]
  set placed [expr {[dict exists $wanted $name] ? [dict get $wanted $name] : 0}]
  if {$found != $placed} {
    error "floorplan: the netlist has $found of $name, the columns hold $placed"
  }
}

# die size
# The tallest column and the north channel set the height. The width gives the target
# utilization (cells, taps and macros over the core) to the finished layout, so the
# synthesized cell area is grown by what scan, repair, the clock tree and hold buffers
# add. The aisles keep a least width all the same, for the buffers at the memory pins.
set column_widths {}
set tallest 0.0
foreach column $columns {
  set width 0.0
  set height [expr {-$stack_gap}]
  foreach name [lrange $column 1 end] {
    lassign [master_size $name] w h
    set width [expr {max($width, $w)}]
    set height [expr {$height + $h + $stack_gap}]
  }
  lappend column_widths $width
  set tallest [expr {max($tallest, $height)}]
}
set core_height [snap_up [expr {$tallest + $north_channel}] $row_height]
set final_area [expr {$cell_area * $::env(CELL_GROWTH) + $macro_area}]
set core_area [expr {$final_area / ($::env(CORE_UTILIZATION) / 100.0)}]
set least_width [expr {[tcl::mathop::+ {*}$column_widths] + 2 * $spine_gap + 3 * $::env(MIN_AISLE)}]
set core_width [snap_up [expr {max($core_area / $core_height, $least_width)}] [expr {8 * $site_width}]]
set bound [expr {$core_area / $core_height >= $least_width ? "utilization" : "least aisle"}]
# a grade that must drop into the same place on the chip takes the released core width
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
  set core_width $::env(CORE_WIDTH)
  set bound "released outline"
}

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# tracks
set m5_offset 0.012
set m5_pitch 0.048
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset $m5_offset -x_pitch $m5_pitch -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# macro placement
# x on the site grid, y on 2.16 um so that the M4 pins fall on M4 tracks
set free_width [expr {$core_width - [tcl::mathop::+ {*}$column_widths] - 2 * $spine_gap}]
set aisle [expr {$free_width / 3.0}]
set x $core_lx
foreach column $columns width $column_widths index {0 1 2 3 4} {
  switch $index {
    0 { set west $x }
    1 { set west [expr {$x + $aisle}] }
    2 { set west [expr {$x + $spine_gap}] }
    3 { set west [expr {$x + $aisle}] }
    4 { set west [expr {$x + $spine_gap}] }
  }
  set west [snap $west $site_width]
  set x [expr {$west + $width}]
  set facing [lindex $column 0]
  set y $core_ly
  foreach name [lrange $column 1 end] {
    lassign [master_size $name] w h
    set insts [lsort -dictionary [dict get $memories $name]]
    set inst [$block findInst [lindex $insts 0]]
    dict set memories $name [lrange $insts 1 end]
    # a west-facing macro is R0 and keeps its back to the spine on its east side
    if {$facing eq "east"} {
      set orient MY
      set lx $west
    } else {
      set orient R0
      set lx [expr {$west + $width - $w}]
    }
    set lx [snap $lx $site_width]
    # The pin edge goes midway between two M5 tracks, a few sites towards the aisle. A track
    # over the register file's close pins drops vias onto them, and their M4 ends then
    # break the spacing to the supply bars beside the pins.
    set pin_x [expr {$facing eq "east" ? $lx + $w - 0.012 : $lx + 0.012}]
    set step [expr {$facing eq "east" ? $site_width : -$site_width}]
    while {abs(fmod($pin_x - $m5_offset, $m5_pitch) - $m5_pitch / 2) > 0.004} {
      set lx [expr {$lx + $step}]
      set pin_x [expr {$pin_x + $step}]
    }
    set ly [snap_up $y 2.16]
    place_macro -macro_name [$inst getName] -location [list $lx $ly] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set y [expr {$ly + $h + $stack_gap}]
  }
}

# register file pin edges
# The register file's view leaves M4 open from its pins (0 to 0.024 um from the edge) to
# its obstruction (from 0.1 um), with its supply bars from 0.048 um, and leaves M5 open
# above it. The router can then come down on an M5 track just inside the edge, whose
# via's M4 patch reaches the supply bar beside the pin (end-of-line and spacing
# violations that later passes don't clear). An M5 obstruction over that strip keeps
# every pin's access on the aisle's tracks.
set m5 [[ord::get_db_tech] findLayer M5]
set inner [expr {round(0.024 * $dbu)}]
set outer [expr {round(0.1 * $dbu)}]
foreach inst [$block getInsts] {
  if {![string match {fakeregfile_*} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set x1 [expr {[$box xMin] + $inner}]
    set x2 [expr {[$box xMin] + $outer}]
  } else {
    set x1 [expr {[$box xMax] - $outer}]
    set x2 [expr {[$box xMax] - $inner}]
  }
  odb::dbObstruction_create $block $m5 $x1 [$box yMin] $x2 [$box yMax]
}

# rows and taps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# a grade with more current a cell row takes M5 straps at a closer pitch (M5_STRAP_PITCH)
set m5_strap_pitch 10.8
if {[info exists ::env(M5_STRAP_PITCH)] && $::env(M5_STRAP_PITCH) ne ""} {
  set m5_strap_pitch $::env(M5_STRAP_PITCH)
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch $m5_strap_pitch -offset 2.4
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.672 -pitch 10.8 -offset 2.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# V5 bars stand 80 nm apart, which keeps the deck's cut spacing
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.08 0.322}

# the memories' supply pins are M4 bars across the whole macro; M5 straps take them up to the M6 straps
define_pdn_grid -name memories -macro -cells {fakeram7_256x34 fakeram_256x64 fakeregfile_128x64} \
  -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.6 -pitch 2.88 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6} -cut_pitch {0.08 0.322}

pdngen

# rows cut off from the straps
# A row that a macro's halo cuts short can begin just below the first M5 strap above the
# macro, and then one of its rails rises to the straps only microns away. The cells there
# draw their current along the M1 and M2 rails, which gave the worst drop at the 1 GHz
# grade's power. Where CUT_OFF_ROWS is set to block, every part of a row that lies farther
# than RAIL_REACH um from a via on one of its rails takes a placement blockage.
if {[info exists ::env(CUT_OFF_ROWS)] && $::env(CUT_OFF_ROWS) eq "block"} {
  source $::env(FLOW_DIR)/clock_buffers.tcl
  set power_taps [rail_taps VDD]
  set ground_taps [rail_taps VSS]
  set reach [expr {round($::env(RAIL_REACH) * $dbu)}]
  # the taps and end caps that tapcell has placed stay outside the blockages
  set row_cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell_box [$inst getBBox]
    dict lappend row_cells [$cell_box yMin] [list [$cell_box xMin] [$cell_box xMax]]
  }

  set blocked 0
  set blocked_width 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    # each rail's spans beyond the reach of its vias, then both rails' together
    set uncovered {}
    foreach rail [list [$box yMin] [$box yMax]] {
      set spans [list [list [$box xMin] [$box xMax]]]
      set taps {}
      foreach rail_taps [list $power_taps $ground_taps] {
        if {[dict exists $rail_taps $rail]} {
          set taps [concat $taps [dict get $rail_taps $rail]]
        }
      }
      foreach tap $taps {
        set left [expr {$tap - $reach}]
        set right [expr {$tap + $reach}]
        set rest {}
        foreach span $spans {
          lassign $span x1 x2
          if {$right <= $x1 || $left >= $x2} {
            lappend rest $span
            continue
          }
          if {$left > $x1} {
            lappend rest [list $x1 $left]
          }
          if {$right < $x2} {
            lappend rest [list $right $x2]
          }
        }
        set spans $rest
      }
      set uncovered [concat $uncovered $spans]
    }
    set merged {}
    foreach span [lsort -integer -index 0 $uncovered] {
      lassign $span x1 x2
      if {[llength $merged] && $x1 <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $x2)}]
      } else {
        lappend merged $span
      }
    }
    set uncovered $merged
    if {[dict exists $row_cells [$box yMin]]} {
      foreach cell [dict get $row_cells [$box yMin]] {
        lassign $cell left right
        set rest {}
        foreach span $uncovered {
          lassign $span x1 x2
          if {$right <= $x1 || $left >= $x2} {
            lappend rest $span
            continue
          }
          if {$left > $x1} {
            lappend rest [list $x1 $left]
          }
          if {$right < $x2} {
            lappend rest [list $right $x2]
          }
        }
        set uncovered $rest
      }
    }
    foreach span $uncovered {
      lassign $span x1 x2
      if {$x2 - $x1 < $dbu} continue
      odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]
      incr blocked
      incr blocked_width [expr {$x2 - $x1}]
    }
  }
  puts [format "floorplan: %d row parts, %.1f um in all, beyond %s um of a rail's via are blocked" \
    $blocked [expr {double($blocked_width) / $dbu}] $::env(RAIL_REACH)]
}

# pins
# every port on the north edge, on M5, grouped by link in this order
set pin_groups {
  clk rst_n test_mode scan_en
  req_* rsp_* rls_*
  cls_out_* cls_in_*
  free_* lease_*
  ctl_req_* ctl_rsp_*
  pool_empty ring_empty sweep_busy error_event
  bist_*
  scan_in* scan_out*
}
set ordered {}
set placed [dict create]
foreach pattern $pin_groups {
  set names [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  if {![llength $names]} {
    error "floorplan: no port matches $pattern"
  }
  foreach name $names {
    if {[dict exists $placed $name]} continue
    dict set placed $name 1
    lappend ordered $name
  }
}
set all_ports [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]
foreach name $all_ports {
  if {![dict exists $placed $name]} {
    error "floorplan: port $name is in no pin group"
  }
}

set track_pitch 0.048
set track_offset 0.012
set span [expr {$core_width - 4.0}]
set step [expr {max($track_pitch, floor($span / [llength $ordered] / $track_pitch) * $track_pitch)}]
set start [expr {$core_lx + 2.0 + ($span - $step * ([llength $ordered] - 1)) / 2.0}]
set track [expr {round(($start - $track_offset) / $track_pitch)}]
set stride [expr {round($step / $track_pitch)}]
foreach name $ordered {
  set px [expr {$track_offset + $track * $track_pitch}]
  place_pin -pin_name $name -layer M5 -location [list $px $die_uy] -force_to_die_boundary
  incr track $stride
}

# record
set record [open $::env(RESULTS_DIR)/floorplan.txt w]
puts $record [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_ux $die_uy $core_width $core_height]
puts $record [format "cell area %.1f um2, macros %.1f um2, aisle %.2f um, width set by the %s" \
  $cell_area $macro_area $aisle $bound]
puts $record [format "utilization %.1f%% now, %.1f%% expected with the cells grown by %s" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100.0 * $final_area / ($core_width * $core_height)}] $::env(CELL_GROWTH)]
close $record

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
