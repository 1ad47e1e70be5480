# buffers along the routable path of nets that cross a slice
#
# Repair sizes such nets on their straight length and places their buffers
# where the straight path leaves the channels, and the routed wire then breaks
# the slew limit (the east strip's scan and register port nets, 662 ps in run
# t7). Each such connection is buffered here along the spine path instead,
# before global routing, and the buffers are kept from repair
source [file dirname [info script]]/top_slice_paths.tcl
# the slices' margins are blocked once, ahead of the first global route
if { ![info exists ::slice_margins_blocked] } {
  source [file dirname [info script]]/top_slice_margins.tcl
  set ::slice_margins_blocked 1
}

set block [ord::get_db_block]
set dbu $::dbu
set corridor_buffer [[ord::get_db] findMaster $::env(FSU_CORRIDOR_BUFFER)]
# names of the buffers and nets; a later pass (top_corridors_grt.tcl) gives its own
if { ![info exists ::corridor_prefix] } {
  set ::corridor_prefix corridor
}
set prefix $::corridor_prefix

# connections from each net's driver to its sinks
set connections {}
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" || [$net isSpecial] } {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getInst] getMaster] == "NULL" } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      set driver [pin_center $iterm]
    } elseif { [$iterm isInputSignal] } {
      lappend sinks [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      set driver [bterm_center $bterm]
    } else {
      lappend sinks [list bterm $bterm]
    }
  }
  if { $driver == "" } {
    continue
  }
  foreach sink $sinks {
    lassign $sink kind term
    if { $kind == "iterm" } {
      set point [pin_center $term]
    } else {
      set point [bterm_center $term]
    }
    if { [blocked {*}$driver {*}$point] } {
      lappend connections [list $net $driver $sink $point]
    }
  }
}

# each blocked sink is cut from its net and fed through a buffer chain
set count 0
set added {}
foreach connection $connections {
  lassign $connection net driver sink point
  lassign $sink kind term
  set points [step_points [path_corners {*}$driver {*}$point]]
  if { [llength $points] == 0 } {
    continue
  }
  $term disconnect
  set input $net
  foreach spot $points {
    lassign $spot x y
    set buffer [odb::dbInst_create $block $corridor_buffer ${prefix}_buffer_$count]
    $buffer setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${prefix}_net_$count]
    [$buffer findITerm A] connect $input
    [$buffer getFirstOutput] connect $output
    lappend added $buffer
    set input $output
    incr count
  }
  # a port's net carries the port's name, which the written netlist gives to
  # the port itself: left on the net that the chain starts from, the name
  # joined that net to the port again (t9: sign-off's structure check found
  # loops through scan_out[0] and scan_out[1] and their corridor buffers, and
  # two drivers on each of those port nets)
  if { $kind == "bterm" && [$net getName] == [$term getName] } {
    $net rename ${prefix}_port_net_$count
    $input rename [$term getName]
  }
  $term connect $input
}
utl::info FLW 940 "[llength $connections] connections cross a slice: $count buffers along the spine"

# nets that the flow's case analysis holds constant
# repair leaves a net alone whose driver the SDC holds at a constant, but
# sign-off limits its slew in every mode: in t9 the scan_mode select net ran
# 233 um from the TAP in the spine to the clock mux in the east strip behind an
# INVx1 (460 ps at SS). Each such net longer than one and a half corridor_steps gets a buffer
# chain from its driver towards its loads' centre, along an L-shaped path that
# stays clear of the slices or else along the spine; the last buffer drives the
# loads
set constant_nets 0
set constant_buffers 0
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || [[$driver getInst] getMaster] == "NULL" } {
    continue
  }
  set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if { $pin == "" || [sta::pin_sim_logic_value $pin] ni {0 1} } {
    continue
  }
  # the chains' own nets come out of legalization a little over the step, and
  # their buffers are held from edits: only nets of half a step more count
  set box [$net getTermBBox]
  if { ([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / $dbu <= 1.5 * $::corridor_step } {
    continue
  }
  set held 0
  foreach iterm [$net getITerms] {
    if { [[$iterm getInst] isDoNotTouch] } {
      set held 1
    }
  }
  if { $held } {
    utl::warn FLW 945 "constant net [$net getName] is [format %.1f [expr { ([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / $dbu }]] um long and meets a cell held from edits"
    continue
  }
  lassign [pin_center $driver] x1 y1
  set loads {}
  set sx 0.0
  set sy 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
      lassign [pin_center $iterm] lx ly
      set sx [expr { $sx + $lx }]
      set sy [expr { $sy + $ly }]
    }
  }
  if { [llength $loads] == 0 } {
    continue
  }
  set x2 [expr { $sx / [llength $loads] }]
  set y2 [expr { $sy / [llength $loads] }]
  set points [step_points [path_corners $x1 $y1 $x2 $y2]]
  if { [llength $points] == 0 } {
    continue
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  set input $net
  foreach spot $points {
    lassign $spot x y
    set buffer [odb::dbInst_create $block $corridor_buffer ${prefix}_buffer_$count]
    $buffer setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${prefix}_net_$count]
    [$buffer findITerm A] connect $input
    [$buffer getFirstOutput] connect $output
    lappend added $buffer
    set input $output
    incr count
    incr constant_buffers
  }
  foreach iterm $loads {
    $iterm connect $input
  }
  incr constant_nets
  utl::info FLW 943 [format "constant net %s: %d buffers from %s (%.1f, %.1f) to %d loads about (%.1f, %.1f)" \
    [$net getName] [llength $points] [[$driver getInst] getName] $x1 $y1 [llength $loads] $x2 $y2]
}
utl::info FLW 944 "$constant_nets constant nets longer than [expr { 1.5 * $::corridor_step }] um: $constant_buffers buffers"
if { [info exists ::env(FSU_CORRIDOR_DRY)] } {
  foreach connection $connections {
    lassign $connection net driver sink point
    puts "  [$net getName] from $driver to $point"
  }
  return
}

if { $count > 0 } {
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $added $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # the new buffers' supply pins join the grid's nets by the floorplan's rules
  # (t8's grid check found 170 of them on no net)
  global_connect
  set unconnected 0
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
        incr unconnected
      }
    }
  }
  if { $unconnected > 0 } {
    utl::error FLW 942 "$unconnected supply pins of the corridor buffers are on no net"
  }
  set_dont_touch [get_cells ${prefix}_buffer_*]
}
