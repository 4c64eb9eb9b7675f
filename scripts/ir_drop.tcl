# layout
# It is read without Liberty, so that the solver takes only the power set here. With Liberty
# loaded, OpenROAD adds the power set for an instance to the timer's figure instead of replacing it.
foreach lef $::env(IR_LEF_FILES) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set case $::env(IR_CASE)
set level $::env(IR_LEVEL)
set volts $::env(IR_VOLTS)
set limit $::env(IR_LIMIT)
set out $::env(IR_OUT)
file mkdir $out

# resistances
# The platform's figures are read here and set as ohms a square or a cut. They are in the
# Liberty units, kOhm a micron of wire and kOhm a cut, and without Liberty the tools have no units.
namespace eval ::platform_rc {
  proc set_layer_rc {args} {
    set options [dict create {*}$args]
    if {![dict exists $options -resistance]} return
    set kohms [dict get $options -resistance]
    if {[dict exists $options -layer]} {
      set layer [[ord::get_db_tech] findLayer [dict get $options -layer]]
      set microns [expr {double([$layer getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
      $layer setResistance [expr {$kohms * 1e3 * $microns}]
    } else {
      [[ord::get_db_tech] findLayer [dict get $options -via]] setResistance [expr {$kohms * 1e3}]
    }
  }
  proc set_wire_rc {args} {}
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# the kit states none for M8, M9 and V9, so each takes the figure of the layer below
set below(ROUTING) 0
set below(CUT) 0
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {$type ni {ROUTING CUT}} continue
  if {[$layer getResistance] <= 0 && $below($type) > 0} {
    $layer setResistance $below($type)
  }
  set below($type) [$layer getResistance]
}
set ohms {}
foreach name {M1 V1 M6 V6 M7 M9} {
  set layer [$tech findLayer $name]
  if {$layer ne "NULL"} {
    lappend ohms "$name [format %.3f [$layer getResistance]]"
  }
}

# supplies
set rails {}
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER {
      set_pdnsim_net_voltage -net [$net getName] -voltage $volts
      lappend rails [$net getName] $volts
    }
    GROUND {
      set_pdnsim_net_voltage -net [$net getName] -voltage 0
      lappend rails [$net getName] 0
    }
  }
}
if {[llength $rails] < 4} {
  error "ir_drop: the layout needs a power and a ground net"
}

# feed points
# Without a source list the solver feeds each net over its block pins, the slice's M6 straps.
# A list names points on the top straps, one for each strap under a bump, and each becomes a
# square as wide as its strap.
set sources {}
if {[info exists ::env(IR_SOURCES)] && $::env(IR_SOURCES) ne ""} {
  set sources $::env(IR_SOURCES)
}
set source_files [dict create]
if {$sources ne ""} {
  set stream [open $sources]
  set text [read $stream]
  close $stream
  set units [$block getDbUnitsPerMicron]
  foreach {rail supply} $rails {
    if {![regexp -line "^sources\\.$rail\\s*=\\s*\\\[(.*)\\\]\\s*$" $text -> points]} {
      error "ir_drop: $sources has no sources.$rail"
    }
    set net [$block findNet $rail]
    set file $out/sources_${case}_$rail.loc
    set stream [open $file w]
    set count 0
    foreach {- layer_name x y} [regexp -all -inline {\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]} $points] {
      set width 0
      foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
          set px [expr {round($x * $units)}]
          set py [expr {round($y * $units)}]
          if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
            set width [expr {min([$box getDX], [$box getDY]) / double($units)}]
          }
        }
      }
      if {$width == 0} {
        error "ir_drop: the source $layer_name $x $y lies on no $layer_name wire of $rail"
      }
      puts $stream "$x, $y, $width, $supply"
      incr count
    }
    close $stream
    if {!$count} {
      error "ir_drop: $sources lists no point of $rail"
    }
    dict set source_files $rail $file
  }
}

# power of each instance, a column for each bist batch
set stream [open $::env(IR_POWER)]
set batches [lrange [split [gets $stream] \t] 2 end]
if {![llength $batches]} {
  error "ir_drop: $::env(IR_POWER) has no column of power"
}
set names {}
set columns {}
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  lappend names [lindex $fields 0]
  lappend columns [lrange $fields 2 end]
}
close $stream
foreach name $names {
  if {[$block findInst $name] eq "NULL"} {
    error "ir_drop: $name of $::env(IR_POWER) is not in $::env(IR_DEF)"
  }
}

# loads, instances with signal pins, where the drop is read
set loads [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![info exists has_signals($master_name)]} {
    set has_signals($master_name) 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] eq "SIGNAL"} {
        set has_signals($master_name) 1
        break
      }
    }
  }
  if {$has_signals($master_name)} {
    dict set loads [$inst getName] 1
  }
}

proc worst_drop {file rail supply volts loads} {
  set stream [open $file]
  set header [split [gets $stream] ,]
  set name_column [lsearch $header Instance]
  set voltage_column [lsearch $header Voltage]
  set x_column [lsearch $header "X location"]
  set y_column [lsearch $header "Y location"]
  if {$name_column < 0 || $voltage_column < 0} {
    error "ir_drop: $file has no Instance and Voltage columns"
  }
  set worst -1
  set at {}
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set name [lindex $fields $name_column]
    if {![dict exists $loads $name]} continue
    set drop [expr {abs([lindex $fields $voltage_column] - $supply)}]
    if {$drop > $worst} {
      set worst $drop
      set at [list $name [lindex $fields $x_column] [lindex $fields $y_column]]
    }
  }
  close $stream
  if {$worst < 0} {
    error "ir_drop: $file holds no voltage of a cell"
  }
  return [list [expr {100.0 * $worst / $volts}] $worst {*}$at]
}

set report [open $::env(IR_REPORT).new w]
puts $report "ir drop, $case, $level"
puts $report "supply $volts V, limit $limit% of it on each rail"
puts $report "ohms a square or a cut: [join $ohms {, }]"
if {$sources eq ""} {
  puts $report "fed at the block pins of each rail"
} else {
  puts $report "fed at the points of $sources"
}

set worst_share 0
set worst_power 0
set failed 0
foreach batch $batches {
  set column [lsearch -exact $batches $batch]
  set total 0.0
  foreach name $names powers $columns {
    set power [lindex $powers $column]
    set_pdnsim_inst_power -inst $name -power $power
    set total [expr {$total + $power}]
  }
  set worst_power [expr {max($worst_power, $total)}]
  puts $report [format "\n%s: %.2f mW" $batch [expr {$total * 1e3}]]

  foreach {rail supply} $rails {
    set file $out/${case}_${level}_${batch}_$rail.csv
    set options [list -net $rail -voltage_file $file]
    if {[dict exists $source_files $rail]} {
      lappend options -vsrc [dict get $source_files $rail]
    }
    analyze_power_grid {*}$options

    # maps of the drop on each layer named, for a session with the GUI's heat maps
    if {[info exists ::env(IR_MAP_DIR)] && $::env(IR_MAP_DIR) ne ""} {
      foreach layer $::env(IR_MAP_LAYERS) {
        gui::set_heatmap IRDrop Net $rail
        gui::set_heatmap IRDrop Layer $layer
        gui::set_heatmap IRDrop GridX $::env(IR_MAP_GRID)
        gui::set_heatmap IRDrop GridY $::env(IR_MAP_GRID)
        gui::set_heatmap IRDrop rebuild
        gui::dump_heatmap IRDrop $::env(IR_MAP_DIR)/${case}_${level}_${batch}_${rail}_$layer.csv
      }
    }
    lassign [worst_drop $file $rail $supply $volts $loads] share drop name x y
    set verdict [expr {$share <= $limit ? "pass" : "FAIL"}]
    if {$share > $limit} {
      set failed 1
    }
    set worst_share [expr {max($worst_share, $share)}]
    puts $report [format "  %-4s %6.3f%% %6.2f mV at %s (%s, %s) %s" $rail $share [expr {$drop * 1e3}] $name $x $y $verdict]
  }
}

set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts $report [format "\nir %s %s %s: worst %.3f%% against %s%%" $case $level $verdict $worst_share $limit]
puts $report [format "power %.3f mW" [expr {$worst_power * 1e3}]]
close $report
file rename -force $::env(IR_REPORT).new $::env(IR_REPORT)
if {$failed} {
  exit 1
}
