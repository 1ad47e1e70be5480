# route session of the top's second ECO round: the edits of the round
# (top_eco2.tcl) and the shift session's hold buffers (top_eco_shift.tcl),
# read as that session wrote them, are routed, and the result is written as
# the eco2 variant's 6_1_fill stage
#
# Every net is routed again on its guides, as in the first round
# (eco_route.tcl), and the changed nets on new guides. Routed alone on the
# first round's wires, the 687 changed nets of the round's first run left
# 1,874 violations over the die after the router's first pass and 1,603 after
# its second, and a pin of an untouched flop then lost its access point
# (DRT-1231); the slice's second round had met the same (979 and 925
# violations with 10 nets changed)
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FSU_ECO_RESULTS)/6_eco2_shift.odb
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/6_final.sdc
read_sdc $::env(FSU_FLOW_SDC)
set_propagated_clock [all_clocks]

# a file of names, one a line, every one of which the database must have
proc read_names { file kind } {
  if { ![file readable $file] } {
    utl::error FLW 1161 "no $kind list $file"
  }
  set stream [open $file]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  return [lsearch -all -inline -not -exact $names ""]
}

source [file dirname [info script]]/eco_route.tcl
eco_route_start $::env(FASTROUTE_TCL)
set touched {}
foreach file [list $::env(FSU_ECO_RESULTS)/6_eco2_edit.nets $::env(FSU_ECO_RESULTS)/6_eco2_shift.nets] {
  set names [read_names $file net]
  foreach name $names {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 1162 "$file names $name, which the database does not have"
    }
    lappend touched $net
  }
  utl::info FLW 1163 "$file: [llength $names] nets"
}
set kept_cells {}
foreach name [read_names $::env(FSU_ECO_RESULTS)/6_eco2_kept.txt cell] {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 1164 "no dont_touch cell $name in the database"
  }
  lappend kept_cells $inst
}

set touched [lsort -unique $touched]
eco_route_mark $touched
utl::info FLW 1165 "[llength $touched] nets changed in the round"
eco_route $block $::env(REPORTS_DIR)/6_eco2_drc.rpt $::env(FASTROUTE_TCL) $::env(PRE_DETAIL_ROUTE_TCL)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
# the cells kept from the flow's repairs (top_corridors.tcl) are marked again
foreach inst $kept_cells {
  $inst setDoNotTouch 1
}
utl::info FLW 1166 "[llength $kept_cells] dont_touch cells marked again"

write_db $::env(FSU_ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(FSU_ECO_RESULTS)/6_1_fill.sdc
file copy -force $::env(FSU_ECO_RESULTS)/6_1_fill.sdc $::env(FSU_ECO_RESULTS)/6_final.sdc

# judged on the extracted wires of the final route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FSU_ECO_RESULTS)/6_eco2_final.spef
foreach corner [sta::get_scenes] {
  read_spef -corner $corner $::env(FSU_ECO_RESULTS)/6_eco2_final.spef
}
report_worst_slack -max
report_worst_slack -min
