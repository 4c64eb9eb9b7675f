# the 1 GHz grade of the top: the core clock at 1000 ps and the bounds that follow one
# core cycle, with the APB clock, the test clocks and the port budgets as in the 800 MHz grade
# units are the ASAP7 libraries': ps and fF

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func bist shift capture}} {
  error "bmu_1ghz.sdc: unknown mode $mode"
}

# clocks
# clk and pclk run in func and bist. In shift and capture the five clock
# multiplexers pass the scan clocks instead: group 0 (top logic, slices 0 and 1
# and the APB registers) takes scan_clk0, groups 1 to 3 take scan_clk1 to 3.
if {$mode in {func bist}} {
  create_clock -name clk -period 1000 [get_ports clk]
  create_clock -name pclk -period 10000 [get_ports pclk]
  set core_clock clk
  set apb_clock pclk
  set apb_budget 5000
} else {
  set scan_period 5000
  foreach group {0 1 2 3} {
    if {$mode eq "shift"} {
      set rise [expr {$group * 1250}]
    } else {
      set rise 0
    }
    create_clock -name scan_clk$group -period $scan_period \
      -waveform [list $rise [expr {$rise + $scan_period / 2}]] [get_ports scan_clk$group]
  }
  set core_clock scan_clk0
  set apb_clock scan_clk0
  set apb_budget 2500
}
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_clock_transition 30 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test control
if {$mode in {func bist}} {
  set test_mode_value 0
  set scan_en_value 0
} elseif {$mode eq "shift"} {
  set test_mode_value 1
  set scan_en_value 1
} else {
  set test_mode_value 1
  set scan_en_value 0
}
# test_mode is static within a mode and steers the five clock multiplexers, so
# each mode sees one clock a group and needs no clock groups
set_case_analysis $test_mode_value [get_ports test_mode]
# scan_en is static within a mode and picks the scan or the functional input of every scan flop
set_case_analysis $scan_en_value [get_ports scan_en]
if {$mode in {func bist}} {
  # the scan clocks are tied low in functional use
  set_case_analysis 0 [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
} else {
  # the tester holds clk and pclk low while the multiplexers pass the scan clocks
  set_case_analysis 0 [get_ports {clk pclk}]
}

# bist multiplexers
# the select register that bist mode holds at 1 lives inside each bmu_slice, and
# the top times the slices by their Liberty views, so there is nothing to hold here

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ingress ports
# each port bit is registered at the top. 560 ps of the cycle belong to the
# requester and its wires, both ways, counted from the mean clock arrival.
set core_outside [at_mean_arrival $core_clock]
set ingress_inputs [get_ports {alloc_req_valid* alloc_req_queue* alloc_req_copies* alloc_req_close* alloc_req_tag*}]
set ingress_outputs [get_ports {alloc_req_ready* alloc_rsp_valid* alloc_rsp_page* alloc_rsp_cell* alloc_rsp_tag* alloc_rsp_status*}]
set_input_delay {*}$core_outside -max 560 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 560 $ingress_outputs
set_output_delay {*}$core_outside -min 0 $ingress_outputs

# release ports
set release_inputs [get_ports {rel_valid* rel_page* rel_cell*}]
set release_outputs [get_ports {rel_ready*}]
set_input_delay {*}$core_outside -max 625 $release_inputs
set_input_delay {*}$core_outside -min 0 $release_inputs
set_output_delay {*}$core_outside -max 625 $release_outputs
set_output_delay {*}$core_outside -min 0 $release_outputs

# scan ports
# the chains shift at 200 MHz with the groups' edges staggered by 1250 ps. A chain
# that starts or ends in group 1 to 3 meets scan_clk0 within 1250 ps, so the
# tester keeps 500 ps of the cycle on either side.
set_input_delay {*}$core_outside -max 500 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 500 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# apb port
# the requester keeps half of the APB clock's cycle, also when scan_clk0 stands in for pclk
set apb_outside [at_mean_arrival $apb_clock]
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr apb_irq}]
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# clock crossing between pclk and clk
# register requests and their answers cross through two-stage synchronizers and
# held words. Each way is bounded to one clk cycle without clock latency, so that
# a held word settles before its qualifier. Hold has no meaning between
# unrelated clocks and is not checked.
if {$mode in {func bist}} {
  # pclk to clk is bounded to one clk cycle
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
  # pclk to clk has no hold check, the bound above stays
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
  # clk to pclk is bounded to one clk cycle
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
  # clk to pclk has no hold check, the bound above stays
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
}

# resets
# rst_n and presetn are asynchronous and enter two-stage synchronizers, which
# test_mode bypasses in shift and capture. The tester moves them only between
# patterns. The bound is one clk cycle without clock latency in func and bist, and the
# 800 MHz grade's 1250 ps in shift and capture, whose clocks are unchanged.
if {$mode in {func bist}} {
  set reset_bound 1000
} else {
  set reset_bound 1250
}
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
# an asynchronous input has no edge for a hold check to count from
set_false_path -hold -from [get_ports {rst_n presetn}]
if {$mode in {shift capture}} {
  # in the test modes the bypass takes presetn to the APB outputs without a register,
  # where the requester's half cycle would leave the bound below zero. That path keeps
  # the same cycle up to the pin.
  set_max_delay [expr {$reset_bound + $apb_budget}] -ignore_clock_latency -from [get_ports presetn] -to $apb_outputs
}

# electrical limits
set_max_fanout 32 [current_design]
set_max_transition 250 [current_design]
