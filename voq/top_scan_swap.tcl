source $::env(FLOW_DIR)/top_load.tcl
read_db $::env(INPUT_ODB)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan twins
set twins [dict create]
foreach pair $::env(SCAN_FLOPS) {
  lassign [split $pair :] plain scan
  dict set twins $plain $scan
}

# clock gates pass the clock in shift only with their test enable on scan_en
# This is the released top's swap with that one test added. It stays a copy so that the
# released tops' stages keep their inputs and rebuild to their signed-off GDS.
set flops {}
set others {}
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $twins $master]} {
    lappend flops [$inst getName]
  } elseif {[regexp {^ICG} $master] && [[$inst findITerm SE] getNet] eq $scan_enable} {
    incr gates
  } elseif {[regexp {^(DFF|SDF|D.Lx|ICG)} $master]} {
    lappend others "[$inst getName] ($master)"
  }
}
if {[llength $others]} {
  error "top scan swap: [llength $others] cells have no scan twin, such as [lrange $others 0 4]"
}

# swap
# the scan twin has two pins more, which swapMaster refuses, so each flop is made
# anew under its own name with its nets and place
foreach name $flops {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  $twin setOrient $orient
  $twin setLocation $x $y
  $twin setPlacementStatus $status
}
puts "top scan swap: [llength $flops] flops swapped for their scan twins, $gates clock gates enabled by scan_en"

global_connect

write_db $::env(RESULTS_DIR)/bmu_scan_swap.odb
write_def $::env(RESULTS_DIR)/bmu_scan_swap.def
