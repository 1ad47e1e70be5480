# after the grid is built: every top pin that lies on a supply strap of its
# own layer, or too close to one, moves along its edge to the nearest free
# track, clear of the straps and of the other pins on that layer. The pin plan
# (top_pins.tcl) is made before the grid and cannot see the straps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# track offset and pitch by layer, as in top_pins.tcl; a pin's centre keeps
# two pitches from a strap's edge and from another pin's centre
set ::clear_tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}

# strap intervals across each layer's direction, in um: vertical layers give
# x intervals, horizontal ones y intervals
set ::clear_straps [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if { ![dict exists $::clear_tracks $layer] } {
        continue
      }
      if { [[$box getTechLayer] getDirection] == "VERTICAL" } {
        set interval [list [expr { [$box xMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] \
          [expr { [$box yMin] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
      } else {
        set interval [list [expr { [$box yMin] / double($dbu) }] [expr { [$box yMax] / double($dbu) }] \
          [expr { [$box xMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }]]
      }
      dict lappend ::clear_straps $layer $interval
    }
  }
}

# the pins: edge, layer, position across and along
set die_box [list [expr { [$die xMin] / double($dbu) }] [expr { [$die yMin] / double($dbu) }] \
  [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]
set clear_pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x1 [expr { [$box xMin] / double($dbu) }]
      set y1 [expr { [$box yMin] / double($dbu) }]
      set x2 [expr { [$box xMax] / double($dbu) }]
      set y2 [expr { [$box yMax] / double($dbu) }]
      if { $y1 <= [lindex $die_box 1] + 0.001 } {
        set edge south
        set across [expr { ($x1 + $x2) / 2 }]
        set reach [list $y1 $y2]
      } elseif { $x1 <= [lindex $die_box 0] + 0.001 } {
        set edge west
        set across [expr { ($y1 + $y2) / 2 }]
        set reach [list $x1 $x2]
      } elseif { $x2 >= [lindex $die_box 2] - 0.001 } {
        set edge east
        set across [expr { ($y1 + $y2) / 2 }]
        set reach [list $x1 $x2]
      } else {
        set edge north
        set across [expr { ($x1 + $x2) / 2 }]
        set reach [list $y1 $y2]
      }
      lappend clear_pins [list [$bterm getName] $edge $layer $across $reach [expr { $x2 - $x1 }] [expr { $y2 - $y1 }]]
    }
  }
}

proc clear_blocked { layer position reach taken } {
  lassign [dict get $::clear_tracks $layer] offset pitch
  set margin [expr { 2 * $pitch }]
  if { [dict exists $::clear_straps $layer] } {
    foreach strap [dict get $::clear_straps $layer] {
      # a strap anywhere across the pin's track blocks the way into the die,
      # even where it stops short of the edge
      lassign $strap low high
      if { $position > $low - $margin && $position < $high + $margin } {
        return 1
      }
    }
  }
  foreach other $taken {
    if { abs($other - $position) < $margin - 1e-6 } {
      return 1
    }
  }
  return 0
}

# pins in order along each edge and layer; a pin keeps its place when it is
# clear, and else takes the nearest clear track
set moved 0
set taken [dict create]
foreach pin [lsort -real -index 3 $clear_pins] {
  lassign $pin name edge layer across reach width height
  set key "$edge/$layer"
  set others [expr { [dict exists $taken $key] ? [dict get $taken $key] : {} }]
  if { ![clear_blocked $layer $across $reach $others] } {
    dict lappend taken $key $across
    continue
  }
  lassign [dict get $::clear_tracks $layer] offset pitch
  set base [expr { $offset + round(($across - $offset) / $pitch) * $pitch }]
  set found ""
  for { set step 1 } { $step < 400 } { incr step } {
    foreach sign {1 -1} {
      set candidate [expr { $base + $sign * $step * $pitch }]
      if { ![clear_blocked $layer $candidate $reach $others] } {
        set found $candidate
        break
      }
    }
    if { $found != "" } {
      break
    }
  }
  if { $found == "" } {
    utl::error FLW 936 "no clear track for pin $name on $layer near $across um"
  }
  switch $edge {
    south { set location [list $found [lindex $die_box 1]] }
    north { set location [list $found [lindex $die_box 3]] }
    west { set location [list [lindex $die_box 0] $found] }
    east { set location [list [lindex $die_box 2] $found] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height] \
    -force_to_die_boundary
  dict lappend taken $key $found
  incr moved
}
puts "top pins: $moved of [llength $clear_pins] pins moved clear of the supply straps"

# the result is checked again from the database
set left 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { ![dict exists $::clear_straps $layer] } {
        continue
      }
      set vertical [expr { [[$box getTechLayer] getDirection] == "VERTICAL" }]
      set low [expr { ($vertical ? [$box xMin] : [$box yMin]) / double($dbu) }]
      set high [expr { ($vertical ? [$box xMax] : [$box yMax]) / double($dbu) }]
      set reach_low [expr { ($vertical ? [$box yMin] : [$box xMin]) / double($dbu) }]
      set reach_high [expr { ($vertical ? [$box yMax] : [$box xMax]) / double($dbu) }]
      foreach strap [dict get $::clear_straps $layer] {
        lassign $strap slow shigh along_low along_high
        if { $high > $slow && $low < $shigh && $reach_high > $along_low && $reach_low < $along_high } {
          if { $left < 5 } {
            puts "top pins: [$bterm getName] on $layer at $low - $high overlaps a strap at $slow - $shigh"
          }
          incr left
        }
      }
    }
  }
}
if { $left > 0 } {
  utl::error FLW 937 "$left top pins still overlap a supply strap of their layer"
}
