source $::env(FLOW_DIR)/load.tcl
read_verilog $::env(TOP_NETLIST)
link_design bmu

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

proc snap_down {value step} {
  expr {floor(double($value) / $step + 1e-9) * $step}
}

proc snap_up {value step} {
  expr {ceil(double($value) / $step - 1e-9) * $step}
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc full_names {objects} {
  lmap object $objects { get_full_name $object }
}

proc to_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# slices
# the slice number is the last number in the instance name
set slices [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name == bmu_slice" *] {
  set name [get_full_name $cell]
  if {![regexp {(\d+)\D*$} $name -> number]} {
    error "top floorplan: no slice number in $name"
  }
  dict set slices $number [$block findInst $name]
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
  error "top floorplan: bmu_slice instances [dict keys $slices], expected slices 0 to 7"
}
set slice_master [[dict get $slices 0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# the edge that holds the slice's signal pins, as the abstract has them in R0
proc pin_edge {master} {
  set width [$master getWidth]
  set height [$master getHeight]
  set votes [dict create north 0 south 0 east 0 west 0]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest [lindex [lsort -real -index 1 [list \
          [list north [expr {$height - $y}]] [list south $y] \
          [list east [expr {$width - $x}]] [list west $x]]] 0 0]
        dict incr votes $nearest
      }
    }
  }
  lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0
}
set slice_pin_edge [pin_edge $slice_master]
if {$slice_pin_edge ni {north south}} {
  error "top floorplan: bmu_slice has its pins on the $slice_pin_edge edge, the floorplan needs north or south"
}

# outline
# an L of two quarters in the bottom row and one in the top row. The height of a
# quarter is a slice and two channels, snapped down to the rows, so that no
# channel grows past its width.
set channel $::env(CHANNEL_WIDTH)
set quarter_height [snap_down [expr {$slice_height + 2 * $channel}] $row_height]
set die_height [expr {2 * $quarter_height}]
set die_width [expr {2 * $die_height}]
set corner_x [expr {$die_width / 2}]
set corner_y $quarter_height
set outline [list 0 0 $die_width 0 $die_width $corner_y $corner_x $corner_y $corner_x $die_height 0 $die_height]

initialize_floorplan -site $::env(PLACE_SITE) -die_area $outline -core_area $outline
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# slice places
# columns count outwards from the top's tile T, whose north-east corner is the
# inside corner of the L. Slice 1 stands over T with the pin channel on its east,
# slices 0, 2 and 3 fill the bottom row of the east half. Lower-left x is snapped
# to 0.432 um, a multiple of both the site and the M5 pin track, always towards
# the narrower gap.
set column_grid 0.432
set x_over_top [snap_up [expr {$corner_x - $channel - $slice_width}] $column_grid]
set x_west_inner [snap_up [expr {$x_over_top - $channel - $slice_width}] $column_grid]
set x_west_outer [snap_up [expr {$x_west_inner - $channel - $slice_width}] $column_grid]
set x_east_inner [snap_down [expr {$corner_x + $channel}] $column_grid]
set x_east_middle [snap_down [expr {$x_east_inner + $slice_width + $channel}] $column_grid]
set x_east_outer [snap_down [expr {$x_east_middle + $slice_width + $channel}] $column_grid]
if {$x_west_outer < 0 || $x_east_outer + $slice_width > $die_width} {
  error "top floorplan: the slices do not fit the outline"
}

set y_bottom $channel
set y_notch [expr {$corner_y - $channel - $slice_height}]
set y_top $corner_y

# slice, lower-left corner and the side that its pins face
set slice_places [list \
  5 $x_west_outer  $y_bottom south \
  4 $x_west_inner  $y_bottom south \
  0 $x_east_inner  $y_bottom south \
  2 $x_east_middle $y_bottom south \
  3 $x_east_outer  $y_notch  north \
  7 $x_west_outer  $y_top    north \
  6 $x_west_inner  $y_top    south \
  1 $x_over_top    $y_top    south]

foreach {number x y facing} $slice_places {
  set inst [dict get $slices $number]
  if {$facing eq $slice_pin_edge} {
    set orient R0
  } else {
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# north margin
# the west half is a channel taller than the slices and channels need. The spare
# band along its north edge loses its rows and takes no signal wires, so the
# north channel stays at its width.
set y_north_channel [expr {$y_top + $slice_height}]
set y_margin [expr {$y_north_channel + $channel}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > [to_dbu $y_margin]} {
    odb::dbRow_destroy $row
  }
}
# the rows on either side of the rail at the corner's height end two sites short of
# the inside corner. Further east the rail would run along the notch edge, off the
# grid, and the router takes the notch for an obstruction that the rail's end must
# keep clear of.
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set end [expr {[to_dbu $corner_x] - 2 * [$site getWidth]}]
  if {[to_dbu $corner_y] in [list [$box yMin] [$box yMax]] && [$box xMax] > $end && [$box xMin] < $end} {
    set sites [expr {($end - [$box xMin]) / [$site getWidth]}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    0 [to_dbu $y_margin] [to_dbu $corner_x] [to_dbu $die_height]
}

# rows and taps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# clock multiplexers
# the five multiplexers sit together at T's centre, next to the clk and rst_n pins,
# so that each group's tree starts from the middle of the L
set top_west [expr {$x_west_inner + $slice_width}]
set top_centre_x [expr {($top_west + $corner_x) / 2}]
set top_centre_y [expr {$corner_y / 2}]
set mux_cells [lsort -dictionary [full_names [get_cells -hierarchical -filter "ref_name =~ AO22x2_ASAP7_75t_* || ref_name =~ INVx2_ASAP7_75t_*" {*u_mux *u_sel}]]]
if {[llength $mux_cells] != 10} {
  error "top floorplan: found [llength $mux_cells] clock multiplexer cells, expected 10"
}
set x [snap_down [expr {$top_centre_x - 3.0}] $site_width]
set y [snap_down $top_centre_y $row_height]
set mux_row_orient R0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == [to_dbu $y]} {
    set mux_row_orient [$row getOrient]
    break
  }
}
foreach name $mux_cells {
  set inst [$block findInst $name]
  place_inst -name $name -location [list $x $y] -orientation $mux_row_orient -status FIRM
  set x [expr {$x + [microns [[$inst getMaster] getWidth]]}]
}

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M1 to M6 feed the cells of T and the channels as in the slice. M7 runs over
# everything and lands on the slices' M6 straps, M8 and M9 carry the bumps' current.
# The sign-off drop analysis feeds each slice's whole power in at its straps, so the
# slices' drop is set by the M8 and M9 sheets above them. M8 straps stand at twice the
# density of M7's, at M8's widest of 2 um less margin, and each M9 strap is 3.2 um.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.672 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.4
# a grade with more power widens the M8 straps (M8_STRAP_WIDTH)
set m8_width 1.6
set m8_spacing 1.1
if {[info exists ::env(M8_STRAP_WIDTH)] && $::env(M8_STRAP_WIDTH) ne ""} {
  set m8_width $::env(M8_STRAP_WIDTH)
  set m8_spacing [format %.3f [expr {2.7 - $m8_width}]]
}
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch 5.4 -offset 2.4

# M9 comes in threes under each bump column: VDD and VSS columns alternate every
# half bump pitch, and three straps share one 16 um pad. The grid generator drops the
# middle one of three straps 1.6 um apart or closer, so a grade with wider straps takes
# two a pad (M9_STRAP_WIDTH, M9_STRAP_SHIFTS).
set bump_pitch $::env(BUMP_PITCH)
set half_pitch [expr {$bump_pitch / 2.0}]
set strap_width 3.2
set strap_shifts {-5.6 0.0 5.6}
if {[info exists ::env(M9_STRAP_WIDTH)] && $::env(M9_STRAP_WIDTH) ne ""} {
  set strap_width $::env(M9_STRAP_WIDTH)
  set strap_shifts $::env(M9_STRAP_SHIFTS)
}
foreach shift $strap_shifts {
  add_pdn_stripe -grid core -layer M9 -width $strap_width \
    -spacing [expr {$half_pitch - $strap_width}] -pitch $bump_pitch \
    -offset [expr {$half_pitch / 2 + $shift}] -starts_with POWER
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# V5 and V6 cuts stand at 80 nm, or neighbouring cuts break the deck's spacing
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# V8 cuts at their default pitch fail the GDS check of wires
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name slices -macro -cells bmu_slice -voltage_domains CORE \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

# pins
# each group is spread evenly over its stretch of the outline, one pin per track
# step, in the order of its patterns
proc pin_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [full_names [get_ports $pattern]]]
    if {![llength $found]} {
      error "top floorplan: no port matches $pattern"
    }
    foreach name $found {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

# pins on the outline's bounding box go to the die edge. Those on the notch edge stand
# inside the L and back from the edge, because the router takes the notch for an
# obstruction and a pin that touches it breaks end-of-line spacing.
proc place_pin_row {names layer edge from to fixed} {
  global placed_pins die_width die_height
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {north south}} {
    lassign [$grid getGridPatternX 0] origin lines step
  } else {
    lassign [$grid getGridPatternY 0] origin lines step
  }
  set origin [microns $origin]
  set pitch [microns $step]
  set count [llength $names]
  set stride [expr {int(floor(($to - $from) / $count / $pitch))}]
  if {$stride < 1} {
    error "top floorplan: $count pins do not fit $layer between $from and $to"
  }
  set used [expr {$stride * $pitch * ($count - 1)}]
  set track [expr {round(((($from + $to - $used) / 2.0) - $origin) / $pitch)}]
  set on_box [expr {($edge eq "west" && $fixed == 0) || ($edge eq "south" && $fixed == 0) ||
    ($edge eq "east" && $fixed == $die_width) || ($edge eq "north" && $fixed == $die_height)}]
  set depth 0.4
  set inset 0.1
  set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  foreach name $names {
    set along [expr {$origin + $track * $pitch}]
    if {$on_box} {
      if {$edge in {north south}} {
        place_pin -pin_name $name -layer $layer -location [list $along $fixed] -force_to_die_boundary
      } else {
        place_pin -pin_name $name -layer $layer -location [list $fixed $along] -force_to_die_boundary
      }
    } else {
      switch $edge {
        east  { set location [list [expr {$fixed - $inset - $depth / 2}] $along]; set size [list $depth $width] }
        west  { set location [list [expr {$fixed + $inset + $depth / 2}] $along]; set size [list $depth $width] }
        north { set location [list $along [expr {$fixed - $inset - $depth / 2}]]; set size [list $width $depth] }
        south { set location [list $along [expr {$fixed + $inset + $depth / 2}]]; set size [list $width $depth] }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    }
    lappend placed_pins $name
    incr track $stride
  }
}
set placed_pins {}

# ingress ports along T's south edge, port by port, ports 0 to 3 west of the
# clock pins and 4 to 7 east of them
set alloc_fields {alloc_req_valid alloc_req_queue alloc_req_copies alloc_req_close alloc_req_tag
  alloc_req_ready alloc_rsp_valid alloc_rsp_page alloc_rsp_cell alloc_rsp_tag alloc_rsp_status}
set ports_by_half [dict create west {} east {}]
foreach field $alloc_fields {
  set bits [lsort -dictionary [lsearch -all -inline -regexp [full_names [get_ports $field*]] "^$field\\\[\\d+\\\]\$"]]
  set width [expr {[llength $bits] / 8}]
  if {$width < 1 || [llength $bits] % 8} {
    error "top floorplan: $field has [llength $bits] bits, not a field for each of eight ports"
  }
  dict set fields $field $width
}
foreach port {0 1 2 3 4 5 6 7} {
  set half [expr {$port < 4 ? "west" : "east"}]
  foreach field $alloc_fields {
    set width [dict get $fields $field]
    for {set bit 0} {$bit < $width} {incr bit} {
      dict lappend ports_by_half $half "$field\[[expr {$port * $width + $bit}]\]"
    }
  }
}
set clock_gap 3.0
place_pin_row [dict get $ports_by_half west] M5 south [expr {$top_west + 1.0}] [expr {$top_centre_x - $clock_gap}] 0
place_pin_row {clk rst_n} M5 south [expr {$top_centre_x - 1.0}] [expr {$top_centre_x + 1.0}] 0
place_pin_row [dict get $ports_by_half east] M5 south [expr {$top_centre_x + $clock_gap}] [expr {$corner_x - 1.0}] 0

# release ports at the west mouth of the middle channel
set y_middle_channel [expr {$y_bottom + $slice_height}]
place_pin_row [pin_names {rel_valid* rel_page* rel_cell* rel_ready*}] M4 west \
  [expr {$y_middle_channel + 0.2}] [expr {$y_top - 0.2}] 0

# apb, clocks and test pins on the notch edge east of slice 1, from the inside corner up
set apb_names [pin_names {pclk presetn apb_* test_mode scan_en scan_clk* scan_in* scan_out*}]
set apb_span [expr {[llength $apb_names] * 2 * 0.048 + 1.0}]
place_pin_row $apb_names M4 east [expr {$corner_y + 1.0}] [expr {$corner_y + 1.0 + $apb_span}] $corner_x

foreach port [full_names [concat [all_inputs] [all_outputs]]] {
  if {$port ni $placed_pins} {
    error "top floorplan: port $port has no place"
  }
}

# record
set record [open $::env(RESULTS_DIR)/floorplan.txt w]
puts $record [format "outline %.3f x %.3f um, inside corner at (%.3f, %.3f), area %.1f um2" \
  $die_width $die_height $corner_x $corner_y [expr {$die_width * $die_height * 0.75}]]
puts $record [format "slice %.3f x %.3f um, pins on its %s edge" $slice_width $slice_height $slice_pin_edge]
foreach {number x y facing} $slice_places {
  set inst [dict get $slices $number]
  set box [$inst getBBox]
  puts $record [format "slice %d (%s) %s at (%.3f, %.3f), pins facing %s" $number [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] $facing]
}
puts $record [format "T from x %.3f to %.3f, clock multiplexers at (%.3f, %.3f)" \
  $top_west $corner_x $top_centre_x $top_centre_y]
puts $record [format "channels: south %.3f, middle %.3f (west) %.3f (east), north %.3f, pins %.3f, north margin %.3f um" \
  $y_bottom [expr {$y_top - $y_middle_channel}] [expr {$corner_y - $y_notch - $slice_height}] \
  $channel [expr {$corner_x - $x_over_top - $slice_width}] [expr {$die_height - $y_margin}]]
close $record

write_db $::env(RESULTS_DIR)/bmu_floorplan.odb
write_def $::env(RESULTS_DIR)/bmu_floorplan.def
