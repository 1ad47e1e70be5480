# hold in scan shift on the routed top, ahead of the functional ECO
#
# With scan mode set, the register port's flops take clk through the clock
# mux, so the synchronizer crossings and the register port's reads of the core
# become paths inside one clock whose hold the functional constraints never
# see. This session reads the shift SDC alone on the extracted wires, puts a
# buffer in front of each endpoint short of the margin, and legalizes the
# buffers. Their nets are routed with the functional ECO's, which reads the
# list written here. The session loads the fast corner alone (CORNERS=fast):
# with two corners loaded, the generated clock at the mux took the slow
# corner's latency and read these paths 80 ps worse than sign-off does
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

foreach corner [sta::get_scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(FSU_SHIFT_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min
report_checks -path_delay min -group_path_count 20 -format end

# the new nets get their global routes here, inside the router's incremental
# window, so that the functional ECO's router knows them
source [file dirname [info script]]/eco_route.tcl
remove_fillers
eco_route_start $::env(FASTROUTE_TCL)
set touched {}
set moved {}
set hold_buffers 0
for { set pass 1 } { $pass <= 8 } { incr pass } {
  set short {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $::env(FSU_ECO_HOLD_MARGIN) \
      -group_path_count 2000 -endpoint_path_count 1] {
    lappend short [get_full_name [get_property $path_end endpoint]]
  }
  set added 0
  foreach name [lsort -unique $short] {
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)] \
      eco_shift_hold_$hold_buffers]
    set box [$iterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set hold_net [odb::dbNet_create $block eco_shift_hold_net_$hold_buffers]
    [$buffer findITerm A] connect $net
    [$buffer getFirstOutput] connect $hold_net
    $iterm disconnect
    $iterm connect $hold_net
    lappend touched [$net getName] [$hold_net getName]
    lappend moved $buffer
    incr hold_buffers
    incr added
  }
  utl::info FLW 987 "shift hold pass $pass: [llength [lsort -unique $short]] endpoints short, $added buffers"
  if { $added == 0 } {
    break
  }
}

# only the new buffers move, with two free sites on each side
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $moved $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if { $hold_buffers > 0 } {
  set_placement_padding -instances [lmap inst $moved { $inst getName }] -left 2 -right 2
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
report_worst_slack -min

set stream [open $::env(RESULTS_DIR)/6_eco_shift.nets w]
puts $stream [join [lsort -unique $touched] "\n"]
close $stream
write_db $::env(RESULTS_DIR)/6_eco_shift.odb
