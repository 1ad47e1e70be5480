# ECO on the routed top, written as the eco variant's 6_1_fill stage
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_shift.odb 6_final.sdc
set block [ord::get_db_block]

# rows on the die's south edge
# a row on the die edge has a ground rail half outside the die that takes no
# via, so its cells have no ground. The floorplan makes no such row
# (top_macros.tcl); should a database have one, its cells move one row up, and
# the edge rows and their rails are removed
source [file dirname [info script]]/eco_route.tcl
remove_fillers

# cells kept from the flow's repairs
# top_corridors.tcl marks its corridor buffers dont_touch, so that the flow's
# repairs neither remove them nor move them off their path. The ECO's own
# edits are deliberate and keep each cell where it stands, but odb refuses
# them on such a cell: on the eco2 views corridor_buffer_70 drove an edge of
# 343 ps after routing, and sizing it up stopped the ECO (ODB-0368), as did
# connecting its pins again for the reroute (ODB-0370). The mark comes off
# for the ECO and goes back on before the database is written
set kept_cells {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend kept_cells $inst
  }
}
utl::info FLW 1120 "[llength $kept_cells] dont_touch cells released for the ECO"

# keep-out's edges on M6 and M7
# a net that crosses the keep-out climbs to M7 beside it. With the M6
# obstruction's west edge half an M7 pitch from the last M7 track, the via
# there left its M6 end 5 nm from the obstruction (t9's first ECO route: 2
# Metal Spacing and 2 Lef58SpacingEndOfLine markers of net3908 at x
# 133.995 um, in three rounds); with the edge moved out to 68 nm from the
# next track, the router took the track 4 nm from the edge and its via's M6
# overlapped the obstruction (a Short in the second). Each x edge of the M6
# obstruction now lies 68 nm from the nearest M7 track outside it, and M7 is
# blocked over the keep-out's height on every track whose via would bring M6
# within 67 nm of that edge (the via's 27 nm of M6 beyond its track and the
# 40 nm end-to-end spacing), so that the router's last M7 track beside the
# keep-out has its M6 41 nm clear
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set dbu [$tech getDbUnitsPerMicron]
set clearance [expr { round(0.068 * $dbu) }]
set reach [expr { round(0.067 * $dbu) }]
set half_width [expr { [$m7 getWidth] / 2 }]
# the routing blockages on the slices' margins (top_slice_margins.tcl) lie
# inside the slices' outlines and are left as they are
set slice_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fsu_slice" } {
    lappend slice_boxes [$inst getBBox]
  }
}
proc inside_slice { box slice_boxes } {
  foreach slice $slice_boxes {
    if { [$box xMin] >= [$slice xMin] && [$box xMax] <= [$slice xMax]
         && [$box yMin] >= [$slice yMin] && [$box yMax] <= [$slice yMax] } {
      return 1
    }
  }
  return 0
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] != $m6 || [inside_slice $box $slice_boxes] } {
    continue
  }
  set x1 [$box xMin]
  set x2 [$box xMax]
  set west $x1
  set east $x2
  foreach track $m7_tracks {
    if { $track + $clearance <= $x1 } {
      set west [expr { $track + $clearance }]
    }
  }
  foreach track [lreverse $m7_tracks] {
    if { $track - $clearance >= $x2 } {
      set east [expr { $track - $clearance }]
    }
  }
  set y1 [$box yMin]
  set y2 [$box yMax]
  odb::dbObstruction_destroy $obstruction
  odb::dbObstruction_create $block $m6 $west $y1 $east $y2
  utl::info FLW 996 [format "keep-out on M6: x from %.3f to %.3f um (was %.3f to %.3f)" \
    [expr { double($west) / $dbu }] [expr { double($east) / $dbu }] [expr { double($x1) / $dbu }] [expr { double($x2) / $dbu }]]
  foreach edge [list $west $east] {
    set near {}
    foreach track $m7_tracks {
      if { abs($track - $edge) < $reach } {
        lappend near $track
      }
    }
    if { [llength $near] == 0 } {
      continue
    }
    set low [expr { [tcl::mathfunc::min {*}$near] - $half_width }]
    set high [expr { [tcl::mathfunc::max {*}$near] + $half_width }]
    odb::dbObstruction_create $block $m7 $low $y1 $high $y2
    utl::info FLW 997 [format "M7 blocked beside the keep-out's edge at %.3f um: x from %.3f to %.3f um (%d tracks)" \
      [expr { double($edge) / $dbu }] [expr { double($low) / $dbu }] [expr { double($high) / $dbu }] [llength $near]]
  }
}

# the global router takes up only nets that it knew when its incremental
# window opened, so every net is made inside the window. The shift session's
# buffers came with their global routes; their nets and the nets they were
# cut from are routed here
eco_route_start $::env(FASTROUTE_TCL)
set ::touched {}
set stream [open $::env(RESULTS_DIR)/6_eco_shift.nets]
foreach name [split [string trim [read $stream]] "\n"] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 988 "no net $name from the shift session"
  }
  lappend ::touched $net
}
close $stream
set edge_y [[$block getDieArea] yMin]
set ::moved {}
set removed 0
foreach inst [$block getInsts] {
  if { [$inst getMaster] == "NULL" || [[$inst getMaster] isBlock] } {
    continue
  }
  lassign [$inst getLocation] x y
  if { $y != $edge_y } {
    continue
  }
  set name [[$inst getMaster] getName]
  if { [string match TAPCELL* $name] || [string match *FILLER* $name] || [string match DECAP* $name]
       || [string match PHY_EDGE* [$inst getName]] } {
    odb::dbInst_destroy $inst
    incr removed
  } else {
    lappend ::moved $inst
  }
}
foreach row [$block getRows] {
  if { [lindex [$row getOrigin] 1] == $edge_y } {
    odb::dbRow_destroy $row
  }
}
set rails 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] in {M1 M2}
           && [$box yMin] < $edge_y + 1 && [$box yMax] > $edge_y - 1 && [$box getDX] >= [$box getDY] } {
        odb::dbSBox_destroy $box
        incr rails
      }
    }
  }
}
utl::info FLW 980 "edge rows: [llength $::moved] cells moved up, $removed physical cells and $rails rail segments removed"


# port buffers
# sign-off wants a buffer between each port and the logic. The flow's port
# buffering runs before the scan chains are stitched, so a chain's head or
# tail on a port has one only where a repair happened to put it: in t9
# scan_in[5] met u_return/out_data[74]/SI directly, and a chain's tail latch
# drives its scan_out port. Each input port whose net reaches anything but a
# buffer gets one at the port, which then drives all of the net's loads, and
# each output port whose driver is not a buffer gets one beside the driver
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  set port_name [$bterm getName]
  regsub -all {[^A-Za-z0-9]+} $port_name _ tag
  set tag [string trim $tag _]
  if { [$bterm getIoType] == "INPUT" } {
    set logic 0
    foreach iterm [$net getITerms] {
      if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        set logic 1
      }
    }
    if { !$logic } {
      continue
    }
    if { [$net getSigType] == "CLOCK" } {
      utl::error FLW 998 "clock port $port_name meets logic with no buffer"
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FSU_PORT_BUFFER)] port_buffer_$tag]
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend ::moved $buffer
    set loads [$net getITerms]
    set load_net [odb::dbNet_create $block port_net_$tag]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $load_net
    }
    [$buffer findITerm A] connect $net
    [$buffer getFirstOutput] connect $load_net
    lappend ::touched $net $load_net
    utl::info FLW 982 "input $port_name buffered ([llength $loads] loads)"
  } else {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FSU_PORT_BUFFER)] port_buffer_$tag]
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    lappend ::moved $buffer
    # the port keeps its net's name, which the written netlist gives the port
    $net rename port_tail_$tag
    set port_net [odb::dbNet_create $block $port_name]
    [$buffer findITerm A] connect $net
    [$buffer getFirstOutput] connect $port_net
    $bterm connect $port_net
    lappend ::touched $net $port_net
    utl::info FLW 982 "output $port_name buffered"
  }
  incr port_buffers
}
utl::info FLW 1010 "$port_buffers port buffers added"

# timing on the extracted wires of the routed database
set_propagated_clock [all_clocks]
# read for each corner: read once, the fast corner's hold came out several
# picoseconds off
foreach corner [sta::get_scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# the port budgets are referred again to the mean register arrival of the
# extracted tree, as sign-off refers them; the database's copy of the SDC
# holds the reference picked on the tree's estimated wires
set ::clock_tree_built 1
read_sdc $::env(FSU_FLOW_SDC)
set_propagated_clock [all_clocks]

# port registers near the mean clock arrival (port_registers.tcl)
# the clock tree stage has moved those further than FSU_CTS_PORT_SKEW_PS on
# the estimated wires; here those that routing took past FSU_PORT_SKEW_PS move.
# The arrivals and their mean come from the slow-corner session
# (top_eco_slack.tcl), where each is the mean of the late and the early
# arrival as sign-off reads it
set ::arrivals [dict create]
set stream [open $::env(RESULTS_DIR)/6_eco_clock_arrival.txt]
set core_mean ""
while { [gets $stream line] >= 0 } {
  if { [string match "#*" $line] } {
    continue
  }
  set space [string last " " $line]
  set name [string range $line 0 [expr { $space - 1 }]]
  set value [string range $line [expr { $space + 1 }] end]
  if { $space <= 0 || ![string is double -strict $value] } {
    utl::error FLW 1018 "unparsed line in 6_eco_clock_arrival.txt: $line"
  }
  if { $name == "mean" } {
    set core_mean $value
  } else {
    dict set ::arrivals $name $value
  }
}
close $stream
if { $core_mean == "" || [dict size $::arrivals] == 0 } {
  utl::error FLW 1018 "6_eco_clock_arrival.txt has no mean or no registers"
}
proc clock_arrival { pin } {
  set name [get_full_name $pin]
  if { ![dict exists $::arrivals $name] } {
    utl::error FLW 1019 "no clock arrival listed for $name"
  }
  return [dict get $::arrivals $name]
}
utl::info FLW 1014 [format "mean clock arrival of %s at the slow corner: %.1f ps (%d registers listed)" \
  $::env(FSU_BALANCE_CLOCK) $core_mean [dict size $::arrivals]]
source [file dirname [info script]]/port_registers.tcl
foreach move [move_port_registers $::env(FSU_PORT_SKEW_PS) $core_mean $::env(FSU_PORT_LEAF_UM) $::env(FSU_PORT_TARGET_PS)] {
  lappend ::touched {*}[lrange $move 1 2]
}
# slow edges
# every signal net whose edge at the slow corner, at its driver or at a cell
# that it drives, passes FSU_ECO_SLEW_PS: a buffer or an inverter takes the
# drive strength two steps up (three past the 320 ps limit), and any other
# driver gets a buffer beside it that drives the net's loads, where its setup
# slack allows. The routing after the
# ECO is new and adds capacitance: in t10, with buffers alone taken up from
# 288 ps, sign-off found 10 pins up to 350 ps at SS (slice_rst_n behind an
# INVx2, u_mbist_ctrl/result[16] and u_return/out_data[148] behind their
# flops), on nets whose capacitance had grown by 6 to 28% since the
# extraction that the ECO reads. A slice's own pins are judged by the slice
# and left out here
set drive_steps [dict create \
  BUF {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} \
  INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}]
proc net_edge { net } {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    if { [get_property $pin is_port] } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { [string is double -strict $slew] && $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}
set slow_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { $master == "NULL" || [$master isBlock] || ![$master isCore] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL"
         || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set sta_net [get_nets -quiet -of_objects [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]]
    if { $sta_net == "" } {
      continue
    }
    set edge [net_edge $sta_net]
    if { $edge > $::env(FSU_ECO_SLEW_PS) } {
      lappend slow_nets [list $inst $iterm $net $edge]
    }
  }
}
# long wires
# where the wire itself sets the edge, a stronger driver does not mend it: in
# run s1 wire4255 drove 207 um from the spine to wire4254 in the east strip,
# and sign-off read 487 ps there at every corner after the ECO had taken it to
# BUFx24. The loads of a slow net that lie further than FSU_ECO_WIRE_UM along
# their routable path move behind a buffer half way along it
source [file dirname [info script]]/top_slice_paths.tcl
set wired 0
foreach item $slow_nets {
  lassign $item inst iterm net edge
  lassign [pin_center $iterm] driver_x driver_y
  set far_length 0.0
  set far_corners {}
  set lengths {}
  foreach load [$net getITerms] {
    if { $load == $iterm || ![$load isInputSignal] } {
      continue
    }
    lassign [pin_center $load] load_x load_y
    set corners [path_corners $driver_x $driver_y $load_x $load_y]
    set length [path_length $corners]
    lappend lengths $load $length
    if { $length > $far_length } {
      set far_length $length
      set far_corners $corners
    }
  }
  if { $far_length <= $::env(FSU_ECO_WIRE_UM) } {
    continue
  }
  lassign [path_point $far_corners [expr { $far_length / 2 }]] middle_x middle_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FSU_WIRE_BUFFER)] eco_wire_$wired]
  $buffer setLocation [expr { round($middle_x * $dbu) }] [expr { round($middle_y * $dbu) }]
  $buffer setPlacementStatus PLACED
  set far_net [odb::dbNet_create $block eco_wire_net_$wired]
  set moved_loads 0
  foreach { load length } $lengths {
    if { $length > $far_length / 2 } {
      $load disconnect
      $load connect $far_net
      incr moved_loads
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer getFirstOutput] connect $far_net
  lappend ::moved $buffer
  lappend ::touched $net $far_net
  utl::info FLW 1015 [format "%s/%s: %d loads up to %.0f um away behind %s at (%.1f, %.1f), edge %.0f ps" \
    [$inst getName] [[$iterm getMTerm] getName] $moved_loads $far_length [$buffer getName] $middle_x $middle_y $edge]
  incr wired
}
utl::info FLW 1016 "$wired slow nets longer than $::env(FSU_ECO_WIRE_UM) um split by a buffer"

set resized 0
set split 0
foreach item $slow_nets {
  lassign $item inst iterm net edge
  set master [[$inst getMaster] getName]
  set steps [expr { $edge > 320 ? 3 : 2 }]
  set bigger ""
  if { [regexp {^(BUF|INV)(x[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} $master -> kind size suffix] } {
    set ladder [dict get $drive_steps $kind]
    set index [lsearch -exact $ladder $kind$size]
    foreach step [lrange $ladder [expr { $index + 1 }] end] {
      set candidate [[ord::get_db] findMaster $step$suffix]
      if { $candidate != "NULL" } {
        set bigger $candidate
        incr steps -1
        if { $steps == 0 } {
          break
        }
      }
    }
  }
  if { $bigger != "" } {
    utl::info FLW 983 [format "%s %s to %s, edge %.0f ps" [$inst getName] $master [$bigger getName] $edge]
    $inst swapMaster $bigger
    lappend ::moved $inst
    incr resized
    continue
  }
  # the driver's loads move to a buffer beside it
  set output [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  set slack [get_property $output slack_max]
  if { [string is double -strict $slack] && $slack < 30 } {
    utl::warn FLW 1013 [format "%s/%s: edge %.0f ps, but %.1f ps of setup slack is too little for a buffer" \
      [$inst getName] [[$iterm getMTerm] getName] $edge $slack]
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FSU_SLEW_BUFFER)] eco_slew_$split]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set load_net [odb::dbNet_create $block eco_slew_net_$split]
  foreach load [$net getITerms] {
    if { $load != $iterm } {
      $load disconnect
      $load connect $load_net
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer getFirstOutput] connect $load_net
  lappend ::moved $buffer
  lappend ::touched $net $load_net
  utl::info FLW 1011 [format "%s/%s (%s): its %s loads behind %s, edge %.0f ps" [$inst getName] [[$iterm getMTerm] getName] \
    $master [expr { [llength [$load_net getITerms]] - 1 }] [$buffer getName] $edge]
  incr split
}
utl::info FLW 1012 "[llength $slow_nets] nets with an edge over $::env(FSU_ECO_SLEW_PS) ps: $resized drivers resized, $split buffered"
# a trial stops here, with nothing written
if { [info exists ::env(FSU_ECO_DRY)] } {
  exit 0
}

# hold
# endpoints that the extracted wires leave short of the margin at either
# corner get a buffer in front of them, in up to FSU_ECO_HOLD_PASSES passes
# for those that one buffer leaves short; the endpoints are listed first,
# because an edit frees the paths. Three passes left 11 endpoints short in the
# release rehearsal, behind port registers that the ECO had moved 44 ps earlier
set hold_buffers 0
for { set pass 1 } { $pass <= $::env(FSU_ECO_HOLD_PASSES) } { incr pass } {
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
    # where the endpoint's setup slack is short, the buffer goes in front of
    # the last cell input on the short path with the setup slack to spare: in
    # run s2 u_fill_dist/ready_q had 13 ps of setup from fill_addr but missed
    # hold from fill_valid, whose branch met it two gates earlier with 95 ps
    set setup_paths [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    if { [llength $setup_paths] > 0 && [get_property [lindex $setup_paths 0] slack] < 50 } {
      set hold_path [lindex [find_timing_paths -path_delay min -to $pin] 0]
      set branch ""
      foreach point [get_property $hold_path points] {
        set point_pin [get_property $point pin]
        if { [get_property $point_pin is_port] || [get_property $point_pin direction] != "input"
             || $point_pin == $pin } {
          continue
        }
        set point_inst [sta::sta_to_db_inst [get_cells -of_objects $point_pin]]
        if { [[$point_inst getMaster] isBlock] || [$point_inst isDoNotTouch] } {
          continue
        }
        set point_slack [get_property $point_pin slack_max]
        if { [string is double -strict $point_slack] && $point_slack >= 50 } {
          set branch $point_pin
        }
      }
      if { $branch == "" } {
        utl::warn FLW 985 "$name has too little setup slack for a hold buffer on its short path"
        continue
      }
      utl::info FLW 1017 "$name: hold buffer in front of [get_full_name $branch], which has the setup slack"
      set pin $branch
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
    lappend ::touched $net $hold_net
    lappend ::moved $buffer
    incr hold_buffers
    incr added
  }
  utl::info FLW 986 "hold pass $pass: [llength [lsort -unique $short]] endpoints short, $added buffers"
  if { $added == 0 } {
    break
  }
}
utl::info FLW 984 "$hold_buffers hold buffers added"


foreach inst $::moved {
  lassign [$inst getLocation] x y
  if { $y == $edge_y } {
    $inst setLocation $x [expr { $y + [[$inst getMaster] getHeight] }]
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK} } {
      lappend ::touched [$iterm getNet]
    }
  }
}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $::moved $inst] < 0 } {
    $inst setPlacementStatus LOCKED
  }
}
# hold buffers keep two sites free on each side for the router's pin access
set new_cells {}
foreach inst $::moved {
  if { [string match eco_hold_* [$inst getName]] } {
    lappend new_cells [$inst getName]
  }
}
if { [llength $new_cells] > 0 } {
  set_placement_padding -instances $new_cells -left 2 -right 2
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

# reroute what changed
eco_route_mark [lsort -unique $::touched]
foreach net [lsort -unique $::touched] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 981 "[llength [lsort -unique $::touched]] nets rerouted"
eco_route $block $::env(REPORTS_DIR)/6_eco_drc.rpt $::env(FASTROUTE_TCL) $::env(PRE_DETAIL_ROUTE_TCL)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach inst $kept_cells {
  $inst setDoNotTouch 1
}

# the database is written before the last extraction, which takes the
# router's patches out of the wires it reads (38,063 on t8's routed top)
file mkdir $::env(FSU_ECO_RESULTS)
write_db $::env(FSU_ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(FSU_ECO_RESULTS)/6_1_fill.sdc
file copy -force $::env(FSU_ECO_RESULTS)/6_1_fill.sdc $::env(FSU_ECO_RESULTS)/6_final.sdc

# judged on the extracted wires of the final route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_final.spef
foreach corner [sta::get_scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_final.spef
}
report_worst_slack -max
report_worst_slack -min
