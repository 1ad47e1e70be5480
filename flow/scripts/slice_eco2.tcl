# second ECO round on the routed slice, after the first one (slice_eco.tcl)
# and the flow's extraction of its result; written as the eco2 variant's
# 6_1_fill stage. It mends what the first round's last route left: setup
# paths that sizing cannot close because their registers were never given
# another threshold voltage, registers whose scan input alone kept them from
# a later clock, pins over the slew limit, and hold endpoints.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(FSU_FLOW_SDC)
set_propagated_clock [all_clocks]

# the first round's wires as the flow extracted them, read for each corner
foreach corner [sta::get_scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# every net is routed again on its guide, as in the first round. Started on
# the first round's wires in a new session, the router found 979 violations
# over the whole die after its first pass with 10 nets changed, and was
# still at 925 after the second
source [file dirname [info script]]/eco_route.tcl

define_process_corner -ext_model_index 0 X
proc eco_extract { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(FSU_ECO_RESULTS)/$name.spef
  foreach corner [sta::get_scenes] {
    read_spef -corner $corner $::env(FSU_ECO_RESULTS)/$name.spef
  }
}

remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
report_worst_slack -max
report_worst_slack -min

# worst hold slack of the paths that end at a cell's inputs or start at it
proc cell_hold { cell } {
  set worst 1e9
  foreach path [find_timing_paths -path_delay min -to [get_pins -of_objects $cell -filter "direction == input"] \
      -group_path_count 1] {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  foreach path [find_timing_paths -path_delay min -from $cell -group_path_count 1] {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}

# setup: registers' threshold voltage
# the resizer swaps the threshold voltage of gates but leaves registers
# alone, so a setup path whose gates are all fast already still has a slow
# launching or capturing register. Each register at either end of a path
# short of the setup margin takes the fast flavour of its cell (the same
# footprint and pins, so its wires stay), unless its hold slack then falls
# below the hold margin and lower than it was
set registers {}
foreach path_end [find_timing_paths -path_delay max -slack_max $::env(FSU_ECO_SETUP_MARGIN) \
    -group_path_count 200 -endpoint_path_count 1] {
  foreach pin [list [get_property $path_end endpoint] [get_property $path_end startpoint]] {
    if { [catch { get_cells -of_objects $pin } cell] || $cell == "" } {
      continue
    }
    if { [get_pins -quiet [get_full_name $cell]/CLK] != "" } {
      lappend registers [get_full_name $cell]
    }
  }
}
set swapped 0
foreach name [lsort -unique $registers] {
  set cell [get_cells $name]
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if { ![regsub {_L$} $master _SL fast] } {
    continue
  }
  set fast_master [[ord::get_db] findMaster $fast]
  if { $fast_master == "NULL" } {
    continue
  }
  set hold_before [cell_hold $cell]
  $inst swapMaster $fast_master
  set hold_after [cell_hold $cell]
  if { $hold_after < $::env(FSU_ECO2_HOLD_MARGIN) && $hold_after < $hold_before } {
    $inst swapMaster [[ord::get_db] findMaster $master]
    utl::info FLW 960 "$name stays $master: hold [format %.1f $hold_before] ps would fall to [format %.1f $hold_after]"
    continue
  }
  incr swapped
}
utl::info FLW 961 "$swapped registers at the ends of setup paths given the fast flavour"
report_worst_slack -max

# every further edit makes nets, which the global router takes up only
# inside its incremental window
eco_route_start
set touched {}

# slew
# a net with loads over their Liberty slew limit gets a buffer at the centre
# of those loads and of the other loads within a radius of one of them, and
# the buffer drives them; the net's first part keeps the rest
set slew_nets {}
tee -variable report { report_check_types -max_slew -violators -digits 2 }
foreach line [split $report "\n"] {
  if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name] } {
    set pin [get_pins -quiet $name]
    if { $pin == "" || [get_property $pin direction] != "input" } {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if { ![dict exists $slew_nets $net] || $name ni [dict get $slew_nets $net] } {
      dict lappend slew_nets $net $name
    }
  }
}
proc pin_xy { pin } {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set slew_buffers 0
dict for {net_name names} $slew_nets {
  # the loads over the limit and every load within the radius of one
  set loads {}
  set net [get_nets $net_name]
  set over_points {}
  foreach name $names {
    lappend over_points [pin_xy [get_pins $name]]
  }
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [pin_xy $pin] x y
    foreach point $over_points {
      lassign $point ox oy
      if { abs($x - $ox) + abs($y - $oy) <= [ord::microns_to_dbu $::env(FSU_ECO2_SLEW_RADIUS)] } {
        lappend loads [get_full_name $pin]
        break
      }
    }
  }
  set sx 0
  set sy 0
  foreach name $loads {
    lassign [pin_xy [get_pins $name]] x y
    set sx [expr { $sx + $x }]
    set sy [expr { $sy + $y }]
  }
  set cx [ord::dbu_to_microns [expr { $sx / [llength $loads] }]]
  set cy [ord::dbu_to_microns [expr { $sy / [llength $loads] }]]
  insert_buffer -buffer_cell $::env(FSU_ECO2_SLEW_BUFFER) -load_pins $loads -location [list $cx $cy] \
    -buffer_name eco2_slew_$slew_buffers -net_name eco2_slew_net_$slew_buffers
  utl::info FLW 962 "$net_name: [llength $names] loads over their slew limit, a buffer for [llength $loads]"
  incr slew_buffers
}
utl::info FLW 963 "$slew_buffers slew buffers added"
# useful skew
# an endpoint still short of the setup margin has its register clocked
# later through a buffer of its own, where the register's functional inputs
# and its own launches have room for the buffer's delay. Its scan input is
# left out of that room: a shift path has a cycle of setup to spare, so a
# hold miss there is mended below by a hold buffer
set skewed 0
set short {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 20 -endpoint_path_count 1] {
  lappend short [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
}
foreach name [lsort -unique $short] {
  set cell [get_cells $name]
  if { [get_pins -quiet $name/CLK] == "" } {
    continue
  }
  set room 1
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if { [get_property $pin lib_pin_name] ni {SI SE CLK} } {
      lappend inputs $pin
    }
  }
  foreach path [find_timing_paths -path_delay min -to $inputs -group_path_count 1] {
    if { [get_property $path slack] < $::env(FSU_ECO_SKEW_ROOM) } {
      set room 0
    }
  }
  foreach path [find_timing_paths -path_delay max -from $cell -group_path_count 1] {
    if { [get_property $path slack] < $::env(FSU_ECO_SKEW_ROOM) } {
      set room 0
    }
  }
  if { !$room } {
    utl::warn FLW 964 "$name has no room of $::env(FSU_ECO_SKEW_ROOM) ps for a later clock"
    continue
  }
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins [list $name/CLK] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco2_skew_$skewed -net_name eco2_skew_net_$skewed
  incr skewed
}
utl::info FLW 965 "$skewed flip-flops clocked later"
report_worst_slack -max
report_worst_slack -min

# hold
# endpoints short of the margin get a buffer in front of them, as in the
# first round. This round's margin is smaller: it is judged on the flow's
# extraction of the routed slice, which read hold within 2 ps of sign-off's
# after the first round, and each buffer here is routed among finished wires
set short {}
foreach path_end [find_timing_paths -path_delay min -slack_max $::env(FSU_ECO2_HOLD_MARGIN) \
    -group_path_count 200 -endpoint_path_count 1] {
  lappend short [get_full_name [get_property $path_end endpoint]]
}
set hold_buffers 0
foreach name $short {
  set pin [get_pins $name]
  set setup_paths [find_timing_paths -path_delay max -to $pin -group_path_count 1]
  if { [llength $setup_paths] > 0 && [get_property [lindex $setup_paths 0] slack] < 50 } {
    utl::warn FLW 966 "$name has too little setup slack for a hold buffer"
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)] eco2_hold_$hold_buffers]
  set box [$iterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set hold_net [odb::dbNet_create $block eco2_hold_net_$hold_buffers]
  [$buffer findITerm A] connect $net
  [$buffer getFirstOutput] connect $hold_net
  $iterm disconnect
  $iterm connect $hold_net
  lappend touched [$net getName] [$hold_net getName]
  incr hold_buffers
}
utl::info FLW 967 "$hold_buffers hold buffers added"

# the new cells keep two sites free on each side, so that the router reaches
# their pins among the locked cells
set new_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    lappend new_cells [$inst getName]
  }
}
if { [llength $new_cells] > 0 } {
  set_placement_padding -instances $new_cells -left 2 -right 2
}
detailed_placement
foreach inst $locked {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

# the nets of every cell that is new or of another footprint are taken up
# again by the global router
# a register that took another flavour keeps its footprint and pins, and
# its wires
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    set was [dict get $before $name]
    set now [[$inst getMaster] getName]
    if { $was == $now || [regsub {_S?L$} $was {} ] == [regsub {_S?L$} $now {} ] } {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK} } {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
set nets {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    lappend nets $net
  }
}
eco_route_mark $nets
foreach net $nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 968 "[llength $nets] nets changed"
eco_route $block $::env(REPORTS_DIR)/6_eco2_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

file mkdir $::env(FSU_ECO_RESULTS)
write_db $::env(FSU_ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(FSU_ECO_RESULTS)/6_1_fill.sdc
file copy -force $::env(FSU_ECO_RESULTS)/6_1_fill.sdc $::env(FSU_ECO_RESULTS)/6_final.sdc

eco_extract 6_eco2_final
report_worst_slack -max
report_worst_slack -min
