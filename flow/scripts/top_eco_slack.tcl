# functional setup slack of the routed top's pins, for the shift session
#
# The shift session (top_eco_shift.tcl) loads the shift constraints and the
# fast corner alone, so it cannot see the functional setup slack of the pins in
# front of which it puts hold buffers: in t9 it put four in front of
# u_regs/clamp_count[13]/D, whose functional path then missed setup at SS by
# 62.6 ps. This session loads the slow corner alone (CORNERS=slow) and the
# functional constraints that sign-off reads, and writes the setup slack of
# every cell or block input whose slack is under FSU_SLACK_LIST_PS, one pin a line. The
# shift session treats a pin that is not listed as having at least that much.
#
# The session also writes the clock arrival of every register of
# FSU_BALANCE_CLOCK at this corner, and their mean as the sign-off SDC library
# gives it (mean_clock_arrival), for the ECO's port register step
# (6_eco_clock_arrival.txt). A register's arrival is the mean of its late and
# early arrival, which sign-off's port skew figures match (t10 rehearsal:
# u_out_queue/feat_data[171] 547.8 ps late and 465.4 ps early, sign-off
# 506.6 ps). The ECO session loads two corners, where the timer's late
# arrival (arrival_max_rise) is the slow corner's late-derated one: in t10b
# and the release rehearsal its mean read 23 to 24 ps above sign-off's, and
# the rehearsal's ECO moved 192 port registers towards it
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
if { [llength [sta::get_scenes]] != 1 } {
  utl::error FLW 1001 "the slack list is written with one corner loaded, not [llength [sta::get_scenes]]"
}
foreach corner [sta::get_scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(FSU_FUNC_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max

set block [ord::get_db_block]
set limit $::env(FSU_SLACK_LIST_PS)
set listed 0
set pins 0
set stream [open $::env(RESULTS_DIR)/6_eco_func_slack.txt w]
puts $stream "# functional setup slack (ps) at the slow corner of cell inputs under $limit ps, written by flow/scripts/top_eco_slack.tcl"
foreach inst [$block getInsts] {
  if { [$inst getMaster] == "NULL" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      utl::error FLW 1002 "the timer has no pin $name"
    }
    incr pins
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] && $slack < $limit } {
      puts $stream [format "%s %.1f" $name $slack]
      incr listed
    }
  }
}
close $stream
if { $pins == 0 } {
  utl::error FLW 1003 "no cell inputs found"
}
utl::info FLW 1004 "$listed of $pins cell inputs have less than $limit ps of functional setup slack"

set clock [get_clocks $::env(FSU_BALANCE_CLOCK)]
set mean [mean_clock_arrival $::env(FSU_BALANCE_CLOCK)]
set stream [open $::env(RESULTS_DIR)/6_eco_clock_arrival.txt w]
puts $stream "# clock arrival (ps, mean of late and early) at the slow corner of the $::env(FSU_BALANCE_CLOCK) registers, written by flow/scripts/top_eco_slack.tcl"
puts $stream [format "mean %.3f" $mean]
set registers 0
foreach pin [all_registers -clock_pins -clock $clock] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { ![string is double -strict $late] || ![string is double -strict $early] } {
    utl::error FLW 1015 "no clock arrival at [get_full_name $pin]"
  }
  puts $stream [format "%s %.3f" [get_full_name $pin] [expr { ($late + $early) / 2.0 }]]
  incr registers
}
close $stream
if { $registers == 0 } {
  utl::error FLW 1016 "no registers on $::env(FSU_BALANCE_CLOCK)"
}
utl::info FLW 1017 [format "clock arrival of %d %s registers written; mean %.1f ps" $registers $::env(FSU_BALANCE_CLOCK) $mean]
