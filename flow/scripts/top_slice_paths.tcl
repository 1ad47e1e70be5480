# paths that keep clear of the slices
#
# The slices block M2 to M6, and over them the top has only vertical M7, so a
# connection whose two L-shaped paths both cross a slice is routed round it:
# up or down its own vertical channel (the one between the slice columns or
# the east strip) to the spine, along the spine and into the other end's
# channel. The flow sources hooks inside a procedure, so what the procedures
# read is global.
source [file dirname [info script]]/top_geometry.tcl
set ::dbu [expr { double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
set ::spine_bottom $spine_bottom
set ::spine_top $spine_top
set ::corridor_step 60.0

# each slice a micrometre inside its outline, so that its own pins stand
# clear of it, except where it meets the die's edge: no wire passes there
set ::slices {}
set paths_block [ord::get_db_block]
set paths_die [$paths_block getDieArea]
foreach inst [$paths_block getInsts] {
  if { [[$inst getMaster] getName] == "fsu_slice" } {
    set box [$inst getBBox]
    set edges {}
    foreach { edge die_edge step } [list [$box xMin] [$paths_die xMin] 1 [$box yMin] [$paths_die yMin] 1 \
        [$box xMax] [$paths_die xMax] -1 [$box yMax] [$paths_die yMax] -1] {
      if { abs($edge - $die_edge) < $::dbu } {
        lappend edges [expr { $edge / $::dbu - 10 * $step }]
      } else {
        lappend edges [expr { $edge / $::dbu + $step }]
      }
    }
    lappend ::slices $edges
  }
}

proc crosses_slice { x1 y1 x2 y2 } {
  foreach box $::slices {
    lassign $box bx1 by1 bx2 by2
    if { max($x1, $x2) > $bx1 && min($x1, $x2) < $bx2 && max($y1, $y2) > $by1 && min($y1, $y2) < $by2 } {
      return 1
    }
  }
  return 0
}

proc blocked { x1 y1 x2 y2 } {
  set horizontal_first [expr { [crosses_slice $x1 $y1 $x2 $y1] || [crosses_slice $x2 $y1 $x2 $y2] }]
  set vertical_first [expr { [crosses_slice $x1 $y1 $x1 $y2] || [crosses_slice $x1 $y2 $x2 $y2] }]
  return [expr { $horizontal_first && $vertical_first }]
}

proc pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::dbu }]]
}

proc bterm_center { bterm } {
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::dbu }]]
}

# corners of the routable path: an L where one is clear, else through the
# spine, along a lane clear of the keep-out on the south ends' side
proc path_corners { x1 y1 x2 y2 } {
  if { ![crosses_slice $x1 $y1 $x2 $y1] && ![crosses_slice $x2 $y1 $x2 $y2] } {
    return [list [list $x1 $y1] [list $x2 $y1] [list $x2 $y2]]
  }
  if { ![crosses_slice $x1 $y1 $x1 $y2] && ![crosses_slice $x1 $y2 $x2 $y2] } {
    return [list [list $x1 $y1] [list $x1 $y2] [list $x2 $y2]]
  }
  if { min($y1, $y2) < $::spine_bottom } {
    set lane [expr { $::spine_bottom + 4.0 }]
  } else {
    set lane [expr { $::spine_top - 4.0 }]
  }
  return [list [list $x1 $y1] [list $x1 $lane] [list $x2 $lane] [list $x2 $y2]]
}

# the point a given distance along a path
proc path_point { corners distance } {
  set start 0.0
  for { set i 0 } { $i < [llength $corners] - 1 } { incr i } {
    lassign [lindex $corners $i] ax ay
    lassign [lindex $corners [expr { $i + 1 }]] bx by
    set length [expr { abs($bx - $ax) + abs($by - $ay) }]
    if { $length > 0 && $distance <= $start + $length } {
      set fraction [expr { ($distance - $start) / $length }]
      return [list [expr { $ax + ($bx - $ax) * $fraction }] [expr { $ay + ($by - $ay) * $fraction }]]
    }
    set start [expr { $start + $length }]
  }
  return [lindex $corners end]
}

proc path_length { corners } {
  set length 0.0
  for { set i 0 } { $i < [llength $corners] - 1 } { incr i } {
    lassign [lindex $corners $i] ax ay
    lassign [lindex $corners [expr { $i + 1 }]] bx by
    set length [expr { $length + abs($bx - $ax) + abs($by - $ay) }]
  }
  return $length
}

# points every corridor_step along a path
proc step_points { corners } {
  set points {}
  set total [path_length $corners]
  for { set next $::corridor_step } { $next < $total } { set next [expr { $next + $::corridor_step }] } {
    lappend points [path_point $corners $next]
  }
  return $points
}
