# hold in scan shift on the top, in each ECO round after the edits that can
# move its paths and before the round's route
#
# With scan mode set, the register port's flops take clk through the clock
# mux, so the synchronizer crossings and the register port's reads of the core
# become paths inside one clock whose hold the functional constraints never
# see: the flow and both rounds' functional sessions read them as false. This
# session reads the shift SDC alone, puts a buffer in front of each endpoint
# short of the margin, legalizes the buffers and gives their nets global
# routes; the round's route session routes them with the round's own edits,
# from the list written here. The session loads the fast corner alone
# (CORNERS=fast): with two corners loaded, the generated clock at the mux took
# the slow corner's latency and read these paths 80 ps worse than sign-off does
#
# The first round runs it on the flow's routed database, ahead of its
# functional ECO (top_eco.tcl). The second round runs it on that round's
# edited database (top_eco2.tcl), whose clock leaf delays and hold buffers
# move these paths: a leaf delayed there can be the one that the clock mux's
# clk input hangs on (cts_post.tcl), and the whole register port tree then
# moves with it in shift. FSU_SHIFT_DB names the database read, FSU_SHIFT_OUT
# the stem of the database and net list written and FSU_SHIFT_PREFIX the names
# of the new cells and nets; each defaults to the first round's. Wires are the
# first round's extraction in both rounds: in the second, nets that the round
# made are timed without wire
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set shift_db $::env(RESULTS_DIR)/6_final.odb
set shift_out $::env(RESULTS_DIR)/6_eco_shift
set shift_prefix eco_shift_hold
if { [env_var_exists_and_non_empty FSU_SHIFT_DB] } {
  set shift_db $::env(FSU_SHIFT_DB)
}
if { [env_var_exists_and_non_empty FSU_SHIFT_OUT] } {
  set shift_out $::env(FSU_SHIFT_OUT)
}
if { [env_var_exists_and_non_empty FSU_SHIFT_PREFIX] } {
  set shift_prefix $::env(FSU_SHIFT_PREFIX)
}
utl::info FLW 1160 "shift hold session on $shift_db, writing $shift_out.odb and $shift_out.nets"
read_db $shift_db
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
# OpenSTA passes no rising edge through a clock gate whose test enable is held
# at 1, so scan_en is left free here: the gated registers stay clocked, and the
# scan paths are timed beside the functional ones
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# a gate that passes no rising edge still lists its clock at the flops' pins,
# so a register counts as clocked only where its active edge arrives
set unclocked {}
set register_clocks [all_registers -clock_pins]
foreach pin $register_clocks {
  set arrivals [list [get_property $pin arrival_max_rise]]
  if { [string match DLL* [get_property [get_cells -of_objects $pin] ref_name]] } {
    lappend arrivals [get_property $pin arrival_max_fall]
  }
  if { [llength [lsearch -all -inline -not -regexp $arrivals {INF|inf}]] == 0 } {
    lappend unclocked [get_full_name $pin]
  }
}
utl::info FLW 1030 "shift: [llength $unclocked] of [llength $register_clocks] register clock pins unclocked"
if { [llength $unclocked] > 0 } {
  utl::error FLW 1031 "shift: unclocked registers, such as [join [lrange $unclocked 0 4] {, }]"
}
report_worst_slack -min
report_checks -path_delay min -group_path_count 20 -format end

# the new nets get their global routes here, inside the router's incremental
# window, so that the functional ECO's router knows them
source [file dirname [info script]]/eco_route.tcl
remove_fillers
eco_route_start $::env(FASTROUTE_TCL)
# functional setup slack of the cell inputs (top_eco_slack.tcl, slow corner);
# a pin that is not listed has at least FSU_SLACK_LIST_PS
set func_slack [dict create]
set stream [open $::env(RESULTS_DIR)/6_eco_func_slack.txt]
foreach line [split [read $stream] "\n"] {
  if { $line == "" || [string index $line 0] == "#" } {
    continue
  }
  if { [llength $line] != 2 || ![string is double -strict [lindex $line 1]] } {
    utl::error FLW 1005 "unparsed line in 6_eco_func_slack.txt: $line"
  }
  dict set func_slack [lindex $line 0] [lindex $line 1]
}
close $stream
utl::info FLW 1006 "[dict size $func_slack] pins with less than $::env(FSU_SLACK_LIST_PS) ps of functional setup slack"

# a hold buffer goes in front of the pin nearest the endpoint on the short
# path whose functional setup slack pays for it: each buffer is taken to cost
# FSU_SHIFT_BUFFER_PS at the slow corner, and the pin keeps
# FSU_SHIFT_SETUP_KEEP_PS after all of its buffers. t9 put them all in front
# of the endpoint, and u_regs/clamp_count[13]/D, whose functional path shares
# that pin, missed setup by 62.6 ps. A buffer's own input counts as the pin it
# stands in front of (its origin), so a chain of them shares one budget
proc origin_of { name } {
  while { [dict exists $::origin $name] } {
    set name [dict get $::origin $name]
  }
  return $name
}
proc budget_left { name } {
  set origin [origin_of $name]
  set slack $::env(FSU_SLACK_LIST_PS)
  if { [dict exists $::func_slack $origin] } {
    set slack [dict get $::func_slack $origin]
  }
  set used 0
  if { [dict exists $::used $origin] } {
    set used [dict get $::used $origin]
  }
  return [expr { $slack - $::env(FSU_SHIFT_BUFFER_PS) * ($used + 1) - $::env(FSU_SHIFT_SETUP_KEEP_PS) }]
}
set ::func_slack $func_slack
# the script runs at global level: a plain name here is the same variable
set ::origin [dict create]
set ::used [dict create]
set touched {}
set moved {}
set hold_buffers 0
set unpaid [dict create]
set upstream 0
for { set pass 1 } { $pass <= 8 } { incr pass } {
  set short {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $::env(FSU_ECO_HOLD_MARGIN) \
      -group_path_count 2000 -endpoint_path_count 1] {
    lappend short [get_full_name [get_property $path_end endpoint]]
  }
  set added 0
  set chosen [dict create]
  foreach name [lsort -unique $short] {
    set endpoint [get_pins -quiet $name]
    if { $endpoint == "" } {
      continue
    }
    # the short path's cell inputs from the endpoint back to its start
    set path_ends [find_timing_paths -path_delay min -to $endpoint -group_path_count 1]
    if { [llength $path_ends] == 0 } {
      continue
    }
    set candidates {}
    foreach point [lreverse [get_property [lindex $path_ends 0] points]] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] != "input" || [get_property $pin is_port]
           || [get_property $pin is_register_clock] } {
        continue
      }
      lappend candidates [get_full_name $pin]
    }
    # a pin that another endpoint's buffer takes in this pass is left for the
    # next pass to judge again
    set target ""
    set shared 0
    foreach candidate $candidates {
      if { [dict exists $chosen $candidate] } {
        set shared 1
        break
      }
      if { [budget_left $candidate] >= 0 } {
        set target $candidate
        break
      }
    }
    if { $shared } {
      continue
    }
    if { $target == "" } {
      if { ![dict exists $unpaid $name] } {
        utl::warn FLW 1007 "$name: no pin on its short path has the functional setup slack for a hold buffer"
      }
      dict set unpaid $name 1
      continue
    }
    if { $target != $name } {
      incr upstream
      utl::info FLW 1009 [format "%s: hold buffer ahead of %s (functional setup slack %.1f ps, %d before)" \
        $name $target [expr { [dict exists $::func_slack [origin_of $target]] ? [dict get $::func_slack [origin_of $target]] : $::env(FSU_SLACK_LIST_PS) }] \
        [expr { [dict exists $::used [origin_of $target]] ? [dict get $::used [origin_of $target]] : 0 }]]
    }
    dict set chosen $target 1
    set pin [get_pins $target]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)] \
      ${shift_prefix}_$hold_buffers]
    set box [$iterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set hold_net [odb::dbNet_create $block ${shift_prefix}_net_$hold_buffers]
    [$buffer findITerm A] connect $net
    [$buffer getFirstOutput] connect $hold_net
    $iterm disconnect
    $iterm connect $hold_net
    set root [origin_of $target]
    dict set ::origin ${shift_prefix}_$hold_buffers/A $root
    dict incr ::used $root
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
utl::info FLW 1008 "$hold_buffers shift hold buffers, $upstream of them ahead of the endpoint; [dict size $unpaid] endpoints left short for want of setup slack"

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

set stream [open $shift_out.nets w]
puts $stream [join [lsort -unique $touched] "\n"]
close $stream
write_db $shift_out.odb
