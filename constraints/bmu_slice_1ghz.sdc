# the 1 GHz grade of the slice: the core clock at 1000 ps, everything else as in the
# 800 MHz grade's constraints except the link budget below
# units are the ASAP7 libraries': ps and fF

# mode
# sign-off and the flow set SIGNOFF_MODE; a session without it times the functional mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func bist shift capture}} {
  error "bmu_slice_1ghz.sdc: unknown mode $mode"
}

# clock
if {$mode in {func bist}} {
  set clock_name clk
  create_clock -name clk -period 1000 [get_ports clk]
} else {
  set clock_name scan_clk
  create_clock -name scan_clk -period 5000 [get_ports clk]
}
set_clock_uncertainty -setup 40 [get_clocks $clock_name]
set_clock_uncertainty -hold 10 [get_clocks $clock_name]
set_clock_transition 30 [get_clocks $clock_name]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM and register-file macros come with a typical view only, so they get 10% each way
set memories [get_lib_cells {*/fakeram7_256x34 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# test control
# test_mode and scan_en are static within a mode: they select the mode's paths
if {$mode in {func bist}} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# bist multiplexers
# in bist mode the BIST unit owns every memory port. The select register stores 1 and drives its
# complement from QN, so the pin is held at 0. Synthesis keeps the register's RTL name and adds a
# tag for the kind of cell, which changes with the cell, so the tag is matched by pattern.
if {$mode eq "bist"} {
  set bist_select [get_pins -quiet {u_bist.bist_sel_q$*/QN}]
  if {[llength $bist_select] != 1} {
    error "bmu_slice_1ghz.sdc: [llength $bist_select] pins match the BIST select register's QN"
  }
  set_case_analysis 0 $bist_select
}

# link ports, by interface
set inputs {}
set outputs {}

# allocation requests and responses
lappend inputs req_valid req_queue[*] req_copies[*] req_close rsp_ready
lappend outputs req_ready rsp_valid rsp_page[*] rsp_cell[*] rsp_status[*]

# releases
lappend inputs rls_valid rls_page[*] rls_cell[*]
lappend outputs rls_ready

# close updates, out to the owning slice and in from the others
lappend inputs cls_out_ready cls_in_valid cls_in_page[*] cls_in_copies[*] cls_in_cells[*]
lappend outputs cls_out_valid cls_out_page[*] cls_out_copies[*] cls_out_cells[*] cls_in_ready

# free ring and page pool
lappend inputs free_ready lease_valid lease_page[*] pool_empty
lappend outputs free_valid free_page[*] lease_ready ring_empty

# register port
lappend inputs ctl_req_valid ctl_req_data[*]
lappend outputs ctl_rsp_valid ctl_rsp_data[*]

# status and BIST
lappend inputs bist_start
lappend outputs sweep_busy error_event bist_busy bist_fail

# reset, registered at the top and timed like any link
lappend inputs rst_n

# scan chain ends
lappend inputs scan_in[*]
lappend outputs scan_out[*]

set link_inputs [get_ports $inputs]
set link_outputs [get_ports $outputs]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $link_inputs
set_load 4 $link_outputs

# every link port is registered at both ends. Towards the slice the top's link register
# (about 70 ps from clock to output at SS) drives up to 350 um of buffered wire (about 190 ps
# on M4 and M5 with repeaters every 60 to 80 um). A further 140 ps covers the spread between
# the top's and the slice's clock trees, whose insertion delay the grade cuts, so an input
# arrives 400 ps into the cycle. Outputs are the mirror image: the same wire and spread plus
# the top register's setup. (Specification, the 1 GHz grade, link budgets.)
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]
set_input_delay {*}$outside -max 400 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 400 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# the chains leave the top from slice 7, which stands about 400 um from the scan pins,
# so the slice keeps only 410 ps of the cycle for the last stage of a chain
set_output_delay {*}$outside -max 550 [get_ports scan_out*]

# electrical limits
set_max_fanout 32 [current_design]
set_max_transition 250 [current_design]
