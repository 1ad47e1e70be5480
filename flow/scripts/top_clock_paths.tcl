# tree buffers onto the routable path
#
# The tree builder places a buffer at its branch point and legalization takes
# it to the nearest row, which over a slice can be the wrong channel: in the
# gated top's trial on g4's slice views, clkbuf_4_10__f_clk_regs stood in the
# channel between the slice columns at (175, 91) and drove the east strip's
# south leaves at (345, 91), which global routing reached round the slice
# through the spine. Its long-wire buffer then read 189 ps at FF, and hold
# repair at global route started from -130 ps. Placement parasitics see the
# straight wire, so the repair after the tree did not see it. A tree buffer
# whose input or output connection is blocked moves to the middle of the
# routable path from its driver to its loads' centre, where that leaves fewer
# blocked connections.
source [file dirname [info script]]/top_slice_paths.tcl

set block [ord::get_db_block]

# clock ports
# a port's pin is fixed by the plan, and the tree builder's long-wire repair
# buffers its net on the straight length: reg_clk enters at the south edge
# between the slice columns, and its long-wire buffer stood in the east strip
# 198 um away, across slice 1, which global routing took through the spine
# (436 ps of slew). Each blocked connection from a clock port gets a chain of
# buffers every corridor_step along the routable path.
set path_buffer [[ord::get_db] findMaster $::env(FSU_SLICE_CLOCK_BUFFER)]
set port_buffers {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      set port $bterm
    }
  }
  if { $port == "" } {
    continue
  }
  set start [bterm_center $port]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || ![blocked {*}$start {*}[pin_center $iterm]] } {
      continue
    }
    set points [step_points [path_corners {*}$start {*}[pin_center $iterm]]]
    $iterm disconnect
    set input $net
    foreach spot $points {
      lassign $spot x y
      set index [llength $port_buffers]
      set buffer [odb::dbInst_create $block $path_buffer clock_path_buffer_$index]
      $buffer setLocation [expr { round($x * $::dbu - [$path_buffer getWidth] / 2) }] \
        [expr { round($y * $::dbu - [$path_buffer getHeight] / 2) }]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block clock_path_net_$index]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer getFirstOutput] connect $output
      lappend port_buffers $buffer
      set input $output
    }
    $iterm connect $input
    utl::info FLW 948 [format "%s to %s: %d buffers along the routable path" [$port getName] \
      "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [llength $points]]
  }
}
if { [llength $port_buffers] > 0 } {
  global_connect
}

# tree buffers

proc clock_buffer_blocked { inst } {
  set count 0
  set input [[$inst findITerm A] getNet]
  set driver [$input getFirstOutput]
  lassign [pin_center [$inst findITerm A]] ax ay
  if { $driver != "NULL" } {
    if { [blocked {*}[pin_center $driver] $ax $ay] } {
      incr count
    }
  }
  set output [$inst getFirstOutput]
  lassign [pin_center $output] ox oy
  foreach iterm [[$output getNet] getITerms] {
    if { [$iterm isInputSignal] && [blocked $ox $oy {*}[pin_center $iterm]] } {
      incr count
    }
  }
  return $count
}

set tree_buffers {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set depth 0
  set up [[[$driver getInst] findITerm A] getNet]
  while { [set up_driver [$up getFirstOutput]] != "NULL" && [string match BUF* [[[$up_driver getInst] getMaster] getName]] } {
    incr depth
    set up [[[$up_driver getInst] findITerm A] getNet]
  }
  lappend tree_buffers [list $depth [$driver getInst]]
}
# from the root down, so that a buffer moves before its loads are judged
set tree_buffers [lmap entry [lsort -integer -index 0 $tree_buffers] { lindex $entry 1 }]

set moved {}
foreach inst $tree_buffers {
  set before [clock_buffer_blocked $inst]
  if { $before == 0 } {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  set sx 0.0
  set sy 0.0
  set loads 0
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [pin_center $iterm] lx ly
      set sx [expr { $sx + $lx }]
      set sy [expr { $sy + $ly }]
      incr loads
    }
  }
  if { $driver == "NULL" || $loads == 0 } {
    continue
  }
  set corners [path_corners {*}[pin_center $driver] [expr { $sx / $loads }] [expr { $sy / $loads }]]
  lassign [path_point $corners [expr { [path_length $corners] / 2 }]] x y
  set old_location [$inst getLocation]
  $inst setLocation [expr { round($x * $::dbu - [[$inst getMaster] getWidth] / 2) }] \
    [expr { round($y * $::dbu - [[$inst getMaster] getHeight] / 2) }]
  set after [clock_buffer_blocked $inst]
  if { $after < $before } {
    lappend moved $inst
    utl::info FLW 946 [format "%s moved to (%.1f, %.1f): blocked connections %d, before %d" \
      [$inst getName] $x $y $after $before]
  } else {
    $inst setLocation {*}$old_location
  }
}

# long tree connections
# A tree connection that stays clear of the slices can still be long: on the
# eco2 views clkbuf_4_10__f_clk_regs in the spine drove the long-wire buffer
# of the east strip's south leaves over 191 um of routable path and a dummy
# load in the channel between the slice columns over 137 um. Placement
# parasitics take the straight wire on M5; the global route took 501 um of
# guides round the crowded east strip, and the ten leaves behind it came out
# 86 ps later at FF than the tree stage had them, where the median leaf moved
# 14 ps. Each such connection gets a chain of buffers every corridor_step
# along its routable path, so that each wire stays short and its estimate
# holds; loads of one net that lie close together share a chain. A dummy load
# of the tree builder at the far end of such a connection is removed: it
# drives nothing, and its wire loads the net.
set chain_limit $::env(FSU_CLOCK_CHAIN_UM)
set chain_buffers {}
set chain_removed 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  set start [pin_center $driver]
  set far {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set point [pin_center $iterm]
    set length [path_length [path_corners {*}$start {*}$point]]
    if { $length <= $chain_limit } {
      continue
    }
    set load [$iterm getInst]
    set drives 0
    foreach load_term [$load getITerms] {
      if { [$load_term isOutputSignal] && [$load_term getNet] != "NULL" } {
        set drives 1
      }
    }
    if { [string match clkload* [$load getName]] && !$drives } {
      utl::info FLW 1111 [format "%s: dummy load %s %.1f um away removed" [$net getName] [$load getName] $length]
      odb::dbInst_destroy $load
      incr chain_removed
      continue
    }
    lappend far [list $length $iterm $point]
  }
  # groups: the furthest load left and every far load within a corridor_step of it
  set far [lsort -real -decreasing -index 0 $far]
  while { [llength $far] > 0 } {
    lassign [lindex $far 0 2] gx gy
    set group {}
    set rest {}
    foreach entry $far {
      lassign [lindex $entry 2] x y
      if { abs($x - $gx) + abs($y - $gy) <= $::corridor_step } {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set sx 0.0
    set sy 0.0
    foreach entry $group {
      lassign [lindex $entry 2] x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
    }
    set centre [list [expr { $sx / [llength $group] }] [expr { $sy / [llength $group] }]]
    set points [step_points [path_corners {*}$start {*}$centre]]
    if { [llength $points] == 0 } {
      continue
    }
    foreach entry $group {
      [lindex $entry 1] disconnect
    }
    set input $net
    foreach spot $points {
      lassign $spot x y
      set index [llength $chain_buffers]
      set buffer [odb::dbInst_create $block $path_buffer clock_chain_buffer_$index]
      $buffer setLocation [expr { round($x * $::dbu - [$path_buffer getWidth] / 2) }] \
        [expr { round($y * $::dbu - [$path_buffer getHeight] / 2) }]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block clock_chain_net_$index]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer getFirstOutput] connect $output
      lappend chain_buffers $buffer
      set input $output
    }
    foreach entry $group {
      [lindex $entry 1] connect $input
    }
    utl::info FLW 1110 [format "%s: %d loads %.1f to %.1f um away behind %d buffers" [$net getName] \
      [llength $group] [lindex $group end 0] [lindex $group 0 0] [llength $points]]
  }
}
utl::info FLW 1112 "[llength $chain_buffers] buffers on tree connections longer than $chain_limit um, $chain_removed dummy loads removed"
if { [llength $chain_buffers] > 0 } {
  global_connect
}

if { [llength $moved] + [llength $port_buffers] + [llength $chain_buffers] + $chain_removed > 0 } {
  detailed_placement
}
set left 0
foreach inst $tree_buffers {
  incr left [clock_buffer_blocked $inst]
}
utl::info FLW 947 "[llength $moved] tree buffers moved onto the routable path; $left connections of the tree still blocked"
