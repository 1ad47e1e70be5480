# ECO on the routed slice, written as the eco variant's 6_1_fill stage
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(FSU_FLOW_SDC)
set_propagated_clock [all_clocks]

# extracted wires of the routed slice, read for each corner: read once, the
# fast corner's hold came out several picoseconds off
foreach corner [sta::get_scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source [file dirname [info script]]/eco_route.tcl

# the router's own extraction after each routing pass, read for each corner
define_process_corner -ext_model_index 0 X
proc eco_extract { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner [sta::get_scenes] {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# existing cells stay where they are; only cells added here are legalized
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
set touched {}

# the global router takes up only nets that it knew when its incremental
# window opened, so every net is made inside the window
eco_route_start

# scan outputs
# each chain's tail latch drove its port directly; a buffer now stands at the port
set buffered 0
foreach bterm [$block getBTerms] {
  if { ![string match scan_out* [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match DLL* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  regexp {\[([0-9]+)\]} [$bterm getName] -> index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FSU_PORT_BUFFER)] scan_out_buffer_$index]
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set port_name [$net getName]
  $net rename scan_tail_out_$index
  set port_net [odb::dbNet_create $block $port_name]
  [$buffer findITerm A] connect $net
  [$buffer getFirstOutput] connect $port_net
  $bterm connect $port_net
  lappend touched [$net getName] $port_name
  incr buffered
}
utl::info FLW 970 "$buffered scan outputs buffered"

# memory clocks
# each memory gets a clock buffer of its own beside its pins, driven from the
# net ahead of the leaf buffer that served it, so that its arrival stays near
# the flip-flops' and its pin load leaves the leaf's slew alone
set count 0
foreach inst [$block getInsts] {
  if { ![string match fake* [[$inst getMaster] getName]] } {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] != "NULL" } {
      lappend pins $iterm
    }
  }
  if { [llength $pins] == 0 } {
    continue
  }
  set leaf_net [[lindex $pins 0] getNet]
  set leaf [[$leaf_net getFirstOutput] getInst]
  if { [string match memory_clock_buffer* [$leaf getName]] } {
    continue
  }
  set parent_net [[$leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FSU_MEMORY_CLOCK_BUFFER)] \
    memory_clock_buffer_$count]
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  set memory_net [odb::dbNet_create $block memory_clock_$count]
  $memory_net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer getFirstOutput] connect $memory_net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $memory_net
  }
  lappend touched [$leaf_net getName] [$parent_net getName] [$memory_net getName]
  incr count
}
utl::info FLW 971 "$count memories given a clock buffer of their own"

proc reroute { block names } {
  set nets {}
  foreach name [lsort -unique $names] {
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
}

# new memory clock nets are routed and extracted before any repair, so that
# the memories' capture clock is timed on its wires. The slice's tree gives
# each memory a buffer of its own, and then nothing is routed here
if { $count > 0 } {
  detailed_placement
  reroute $block $touched
  eco_route $block $::env(REPORTS_DIR)/6_eco_clock_drc.rpt
  # this extraction takes the router's patches out of every wire, which the
  # last route makes anew (eco_route.tcl routes every net again)
  eco_extract 6_eco_clock
  set touched {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
} else {
  global_route -end_incremental
}
report_worst_slack -max
report_worst_slack -min

# setup
# paths short of the margin with the extracted wires are mended by sizing;
# resized cells are free to move. The resizer would time changed nets on
# global routes inside the incremental window, so this comes before it opens
# and makes no new net. Pin swaps would rewire cells that are neither new nor
# resized, so they are left out
repair_timing -setup -setup_margin $::env(FSU_ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal \
  -skip_buffering -skip_gate_cloning
set resized 0
foreach inst $locked {
  if { [[$inst getMaster] getName] != [dict get $before [$inst getName]] } {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
utl::info FLW 976 "$resized cells resized for setup"
eco_route_start

# useful skew
# an endpoint that sizing leaves short has its flip-flop clocked later through
# a buffer of its own, where that flip-flop's hold checks and its own launches
# have room for the buffer's delay
set skewed 0
# the endpoints are listed first, since each later query frees the paths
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
  foreach path [find_timing_paths -path_delay min -to [get_pins -of_objects $cell -filter "direction == input"] \
      -group_path_count 1] {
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
    utl::warn FLW 977 "$name has no room of $::env(FSU_ECO_SKEW_ROOM) ps for a later clock"
    continue
  }
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins [list $name/CLK] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_skew_$skewed -net_name eco_skew_net_$skewed
  incr skewed
}
utl::info FLW 978 "$skewed flip-flops clocked later"

# hold
# endpoints short of the margin get a buffer in front of them; the endpoints
# are listed first, because an edit frees the paths
set short {}
foreach path_end [find_timing_paths -path_delay min -slack_max $::env(FSU_ECO_HOLD_MARGIN) \
    -group_path_count 200 -endpoint_path_count 1] {
  lappend short [get_full_name [get_property $path_end endpoint]]
}
set hold_buffers 0
foreach name $short {
  set pin [get_pins $name]
  set setup_paths [find_timing_paths -path_delay max -to $pin -group_path_count 1]
  if { [llength $setup_paths] > 0 && [get_property [lindex $setup_paths 0] slack] < 50 } {
    utl::warn FLW 973 "$name has too little setup slack for a hold buffer"
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)] eco_hold_$hold_buffers]
  set box [$iterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set hold_net [odb::dbNet_create $block eco_hold_net_$hold_buffers]
  [$buffer findITerm A] connect $net
  [$buffer getFirstOutput] connect $hold_net
  $iterm disconnect
  $iterm connect $hold_net
  lappend touched [$net getName] [$hold_net getName]
  incr hold_buffers
}
utl::info FLW 974 "$hold_buffers hold buffers added"

# the new cells keep two sites free on each side, so that the router reaches
# their pins among the locked cells
set new_cells {}
foreach inst [$block getInsts] {
  if { [string match eco_hold_* [$inst getName]] || [string match eco_skew_* [$inst getName]] } {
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

# reroute what changed: the nets named above and every net of a cell that
# is new or of another size
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] == [[$inst getMaster] getName] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK} } {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
reroute $block $touched
utl::info FLW 972 "[llength [lsort -unique $touched]] nets rerouted"
eco_route $block $::env(REPORTS_DIR)/6_eco_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# the database is written before the last extraction, which takes the
# router's patches out of the wires it reads (38,063 on t8's routed top)
file mkdir $::env(FSU_ECO_RESULTS)
write_db $::env(FSU_ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(FSU_ECO_RESULTS)/6_1_fill.sdc
file copy -force $::env(FSU_ECO_RESULTS)/6_1_fill.sdc $::env(FSU_ECO_RESULTS)/6_final.sdc

# judged on the extracted wires of the final route
eco_extract 6_eco_final
report_worst_slack -max
report_worst_slack -min
