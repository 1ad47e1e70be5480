# edits of the second ECO round on the routed top, after the first round
# (top_eco.tcl) and the flow's extraction of its result. They mend what the
# first round leaves:
# - port registers early on their clock: in run s2 the output queue's clock
#   branch arrived about 55 ps ahead of the mean after routing, and 34 of its
#   port registers stayed over sign-off's bound of 47.2 ps; their leaves get a
#   delay cell in front of their clock input (port_leaf_delay.tcl), the
#   register port's leaves (FSU_SCAN_CLOCK_TREE) excepted;
# - hold: the first round moved port registers of the output queue by up to
#   58 ps against their unmoved neighbours on a scan chain, gave the scan
#   inputs one hold buffer a pass for six passes, and left
#   u_out_queue/feat_data[110]/SI 24.5 ps short at FF, which sign-off's slack
#   check read as well. Endpoints that flat timing of the first round's
#   database finds worse than this session does, behind a slice's output, get
#   the difference as extra margin.
#
# A shift session follows the edits (top_eco_shift.tcl), and the route session
# (top_eco2_route.tcl) routes the whole level again on its guides, as in the
# first round, and writes the eco2 variant's 6_1_fill stage.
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
report_worst_slack -max
report_worst_slack -min

source [file dirname [info script]]/eco_route.tcl

# cells kept from the flow's repairs (top_corridors.tcl) refuse edits of their
# pins (ODB-0370), as in the first round: the mark comes off for the ECO and
# goes back on before the database is written
set kept_cells {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend kept_cells $inst
  }
}
utl::info FLW 1121 "[llength $kept_cells] dont_touch cells released for the second ECO round"

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# the global router takes up only nets that it knew when its incremental
# window opened, so every net is made inside the window
eco_route_start $::env(FASTROUTE_TCL)
set touched {}

# flat hold slack
# this session reads each slice from its timing view, whose arcs carry the
# slice's late delays, and the view's early arrival at a slice output then
# comes out later than the flat netlist's: after s2's first round,
# u_return/ret_data[8]/D met hold by 29 ps at SS in sign-off's top but missed
# it by 7.4 ps in flat timing (scripts/flat_sta.sh), whose launch register in
# u_slice0 is clocked 36 ps earlier there. Flat timing of the first round's
# database lists every endpoint near a hold miss in each mode and corner
# (FSU_ECO2_FLAT_LISTS); where its flat slack is below this session's, the
# endpoint's margin here grows by the difference. Endpoints inside a slice are
# the slice's and are left out, as are output ports
set flat_slack [dict create]
foreach file $::env(FSU_ECO2_FLAT_LISTS) {
  if { ![file readable $file] } {
    utl::error FLW 1129 "no flat hold list $file"
  }
  set stream [open $file]
  set lines 0
  while { [gets $stream line] >= 0 } {
    if { [string match "#*" $line] } {
      continue
    }
    if { [llength $line] != 2 || ![string is double -strict [lindex $line 1]] } {
      utl::error FLW 1130 "unparsed line in $file: $line"
    }
    lassign $line name slack
    incr lines
    if { [string match u_slice* $name] } {
      continue
    }
    if { ![dict exists $flat_slack $name] || $slack < [dict get $flat_slack $name] } {
      dict set flat_slack $name $slack
    }
  }
  close $stream
  utl::info FLW 1131 "$file: $lines endpoints"
}
proc hold_slack { pin } {
  set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if { [llength $paths] == 0 } {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}
set extra_margin [dict create]
dict for {name slack} $flat_slack {
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    # an output port's hold is timed alike here and flat, from a register of the top
    if { [get_ports -quiet $name] != "" } {
      continue
    }
    utl::error FLW 1132 "flat hold list names $name, which this database does not have"
  }
  set here [hold_slack $pin]
  if { $here != "" && $here > $slack } {
    dict set extra_margin $name [expr { $here - $slack }]
  }
}
set worst_extra 0.0
dict for {name extra} $extra_margin {
  set worst_extra [expr { max($worst_extra, $extra) }]
}
utl::info FLW 1133 [format "%d endpoints listed by flat timing, %d of them with a worse slack there (up to %.1f ps)" \
  [dict size $flat_slack] [dict size $extra_margin] $worst_extra]

# port registers' clock leaves
# the arrivals of the clock's registers at the slow corner, as sign-off reads
# them, and their mean come from a session of the slow corner alone on the
# first round's database (top_eco_slack.tcl, the recipe's step before this
# one). The extra hold margins above are taken first, since a delay moves
# this session's slack and flat timing's alike
source [file dirname [info script]]/port_registers.tcl
source [file dirname [info script]]/port_leaf_delay.tcl
set arrival_file $::env(RESULTS_DIR)/6_eco_clock_arrival.txt
set arrivals [dict create]
set arrival_mean ""
set stream [open $arrival_file]
while { [gets $stream line] >= 0 } {
  if { [string match "#*" $line] } {
    continue
  }
  if { [llength $line] != 2 || ![string is double -strict [lindex $line 1]] } {
    utl::error FLW 1134 "unparsed line in $arrival_file: $line"
  }
  lassign $line name value
  if { $name == "mean" } {
    set arrival_mean $value
  } else {
    dict set arrivals $name $value
  }
}
close $stream
if { $arrival_mean == "" || [dict size $arrivals] == 0 } {
  utl::error FLW 1135 "$arrival_file has no mean or no registers"
}
utl::info FLW 1136 [format "mean clock arrival of %s at the slow corner: %.1f ps (%d registers listed)" \
  $::env(FSU_BALANCE_CLOCK) $arrival_mean [dict size $arrivals]]
set port_nets [delay_early_port_leaves $arrivals $arrival_mean $::env(FSU_ECO2_PORT_TARGET_PS) \
  $::env(FSU_ECO2_PORT_PASSES) $::env(FSU_GATE_DELAY_CELL) $::env(FSU_GATE_DELAY_PS) \
  $::env(FSU_ECO2_PORT_SETUP_KEEP) 1.05 $::env(FSU_SCAN_CLOCK_TREE)]
lappend touched {*}$port_nets
# the step read its delays on estimated wires, and the rest of the round reads
# the extraction again. The new nets, which it does not name, are then timed
# without wire, as the hold buffers' nets are, and the nets above the delayed
# leaves are annotated in part (on the slice's routed database with a target
# of 10 ps: 19 more unannotated drivers and 4 in part)
foreach corner [sta::get_scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max
report_worst_slack -min

# hold
# each endpoint short of its margin at either corner gets a buffer in front of
# it, one a pass, and the passes go on while any endpoint gains a buffer; the
# endpoints of a pass are listed before its edits, because an edit frees the
# paths. Where the endpoint's own setup slack is short, the buffer goes in
# front of the last cell input on the short path with the setup slack to
# spare, as in the first round
set hold_buffers 0
for { set pass 1 } { $pass <= $::env(FSU_ECO2_HOLD_PASSES) } { incr pass } {
  set short {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $::env(FSU_ECO2_HOLD_MARGIN) \
      -group_path_count 2000 -endpoint_path_count 1] {
    lappend short [get_full_name [get_property $path_end endpoint]]
  }
  dict for {name extra} $extra_margin {
    set slack [hold_slack [get_pins $name]]
    if { $slack != "" && $slack < $::env(FSU_ECO2_HOLD_MARGIN) + $extra } {
      lappend short $name
    }
  }
  set short [lsort -unique $short]
  set added 0
  foreach name $short {
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      continue
    }
    set setup_paths [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    if { [llength $setup_paths] > 0 && [get_property [lindex $setup_paths 0] slack] < $::env(FSU_ECO2_SETUP_ROOM) } {
      set hold_path [lindex [find_timing_paths -path_delay min -to $pin] 0]
      set branch ""
      foreach point [get_property $hold_path points] {
        set point_pin [get_property $point pin]
        if { [get_property $point_pin is_port] || [get_property $point_pin direction] != "input"
             || $point_pin == $pin } {
          continue
        }
        set point_inst [sta::sta_to_db_inst [get_cells -of_objects $point_pin]]
        if { [[$point_inst getMaster] isBlock] } {
          continue
        }
        set point_slack [get_property $point_pin slack_max]
        if { [string is double -strict $point_slack] && $point_slack >= $::env(FSU_ECO2_SETUP_ROOM) } {
          set branch $point_pin
        }
      }
      if { $branch == "" } {
        utl::warn FLW 1122 "$name has too little setup slack for a hold buffer on its short path"
        continue
      }
      utl::info FLW 1123 "$name: hold buffer in front of [get_full_name $branch], which has the setup slack"
      set pin $branch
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
    lappend touched $net $hold_net
    incr hold_buffers
    incr added
  }
  utl::info FLW 1124 "hold pass $pass: [llength $short] endpoints short of their margin, $added buffers"
  if { $added == 0 } {
    break
  }
}
utl::info FLW 1125 "$hold_buffers hold buffers added"
report_worst_slack -max
report_worst_slack -min
if { $hold_buffers == 0 && [llength $port_nets] == 0 } {
  utl::warn FLW 1126 "no early port register leaf and no endpoint short of the hold margin: the database is written as it was read"
}

# the new cells keep two sites free on each side, so that the router reaches
# their pins among the locked cells
set new_cells {}
set locked {}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    lappend new_cells [$inst getName]
  } elseif { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if { [llength $new_cells] > 0 } {
  set_placement_padding -instances $new_cells -left 2 -right 2
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach name $new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK} } {
      lappend touched [$iterm getNet]
    }
  }
}

# the edited database goes to the shift session (top_eco_shift.tcl), since
# the clock leaf delays and hold buffers above move the shift mode's paths,
# which the functional constraints read here do not time; the route session
# (top_eco2_route.tcl) then routes this session's nets and the shift
# session's. The new nets get their global routes here, inside the router's
# incremental window, and the dont_touch cells stay released until the route
# session has routed them
global_route -end_incremental
set touched [lsort -unique [lmap net $touched { $net getName }]]
utl::info FLW 1127 "[llength $touched] nets changed"
file mkdir $::env(FSU_ECO_RESULTS)
set stream [open $::env(FSU_ECO_RESULTS)/6_eco2_edit.nets w]
puts $stream [join $touched "\n"]
close $stream
set stream [open $::env(FSU_ECO_RESULTS)/6_eco2_kept.txt w]
puts $stream [join [lmap inst $kept_cells { $inst getName }] "\n"]
close $stream
write_db $::env(FSU_ECO_RESULTS)/6_eco2_edit.odb
