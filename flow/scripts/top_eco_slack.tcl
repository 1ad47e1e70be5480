# functional setup slack of the routed top's pins, for the shift session
#
# The shift session (top_eco_shift.tcl) loads the shift constraints and the
# fast corner alone, so it cannot see the functional setup slack of the pins in
# front of which it puts hold buffers: in t9 it put four in front of
# u_regs/clamp_count[13]/D, whose functional path then missed setup at SS by
# 62.6 ps. This session loads the slow corner alone (CORNERS=slow) and the
# functional constraints that sign-off reads, and writes the setup slack of
# every cell or block input whose slack is under FSU_SLACK_LIST_PS, one pin a line. The
# shift session treats a pin that is not listed as having at least that much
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
