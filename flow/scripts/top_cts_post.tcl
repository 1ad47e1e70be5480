# the top's clock tree stage: the steps that it shares with the slice, then
# its port registers
#
# In the release rehearsal (a top from synthesis on slice s5d), 97 of 1,239
# port registers on clk came out further than 45 ps from the mean clock
# arrival on the routed tree, all of them late, at the far ends of heavily
# loaded leaves; moved in the ECO, they would change hold and setup on the
# routed database. They move here instead, before the timing repair after the
# tree, global routing and detailed routing see them; the ECO moves only what
# routing shifts past FSU_PORT_SKEW_PS.
# hold repair after the top's tree can need more buffers than the resizer's
# budget of 20% of the instances: r12 stopped there (RSZ-0060) after 5,240
# hold buffers. In y5, 1,447 of the tree stage's 4,894 stood in the output queue
rename ::repair_timing_helper ::flow_repair_timing_helper
proc ::repair_timing_helper { args } {
  ::flow_repair_timing_helper -max_buffer_percent $::env(FSU_MAX_BUFFER_PERCENT) {*}$args
}

source [file dirname [info script]]/top_clock_paths.tcl
source [file dirname [info script]]/top_tree_balance.tcl
source [file dirname [info script]]/cts_post.tcl
source [file dirname [info script]]/top_slice_pin_buffers.tcl
source [file dirname [info script]]/port_registers.tcl

# arrivals as sign-off reads them: its derates are symmetric (5% late and
# early, constraints/fsu_top.common.sdc), so the mean of a register's late and
# early arrival is its arrival with the derates off, and the timer's late
# arrival with two corners loaded is the slow corner's
unset_timing_derate
proc clock_arrival { pin } {
  return [get_property $pin arrival_max_rise]
}
set cts_mean [mean_clock_arrival $::env(FSU_BALANCE_CLOCK) slow]
set cts_moves [move_port_registers $::env(FSU_CTS_PORT_SKEW_PS) $cts_mean $::env(FSU_PORT_LEAF_UM)]

# the constraints again, derates included, and the repair of what the moves changed
read_sdc $::env(FSU_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if { [llength $cts_moves] > 0 || $::slice_pin_buffers > 0 } {
  repair_timing_helper
  detailed_placement
  utl::info FLW 1021 "placement violations after the port register repair: [check_placement -verbose]"
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min
