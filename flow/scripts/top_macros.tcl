# slices in two rows facing the spine, the sample queue at the spine's west
# end, the output queue stacked in the east strip on the spine's axis, and the
# keep-out with its blockages

source [file dirname [info script]]/top_geometry.tcl

set block [ord::get_db_block]

proc macro_named { block name } {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 934 "no instance $name"
  }
  return $inst
}

proc snap { value pitch } {
  return [expr { round($value / $pitch) * $pitch }]
}

# south row R0 with the spine edge up, north row MX with it down
place_macro -macro_name u_slice0 -orientation R0 -location [list 0 0]
place_macro -macro_name u_slice1 -orientation R0 -location [list $east_column_x 0]
place_macro -macro_name u_slice2 -orientation MX -location [list 0 $spine_top]
place_macro -macro_name u_slice3 -orientation MX -location [list $east_column_x $spine_top]

# memories with their pins (west face) towards the spine's logic; y on the
# M4 track pitch so that the pins land on tracks
set sample_ram [macro_named $block u_sample_queue/u_ram/u_macro]
set height [expr { double([[$sample_ram getMaster] getHeight]) / $geometry_dbu }]
place_macro -macro_name [$sample_ram getName] -orientation R0 \
  -location [list [snap 15.0 0.054] [snap [expr { $spine_axis - $height / 2 }] 0.048]]

set low_ram [macro_named $block u_out_queue/u_ram_lo/u_macro]
set high_ram [macro_named $block u_out_queue/u_ram_hi/u_macro]
set height [expr { double([[$low_ram getMaster] getHeight]) / $geometry_dbu }]
set x [snap [expr { $strip_left + 8.0 }] 0.054]
place_macro -macro_name [$low_ram getName] -orientation R0 \
  -location [list $x [snap [expr { $spine_axis - $height - 0.5 }] 0.048]]
place_macro -macro_name [$high_ram getName] -orientation R0 \
  -location [list $x [snap [expr { $spine_axis + 0.5 }] 0.048]]

# keep-out: no cells, and no routing below M7
lassign $keepout x1 y1 x2 y2
foreach name {x1 y1 x2 y2} {
  set $name [expr { round([set $name] * $geometry_dbu) }]
}
odb::dbBlockage_create $block $x1 $y1 $x2 $y2

# each layer's obstruction edges lie half a pitch outside its own tracks and
# those of the layers next to it, so that a wire or via on a track never ends
# closer to the obstruction than a wire beside it would run (an M6 wire end
# stood at the west edge in run t7)
proc half_pitch_out { grid low high } {
  set below ""
  set above ""
  for { set i 0 } { $i < [llength $grid] - 1 } { incr i } {
    set a [lindex $grid $i]
    set b [lindex $grid [expr { $i + 1 }]]
    set middle [expr { ($a + $b) / 2 }]
    if { $middle <= $low } {
      set below $middle
    }
    if { $middle >= $high && $above == "" } {
      set above $middle
    }
  }
  if { $below == "" } {
    set below $low
  }
  if { $above == "" } {
    set above $high
  }
  return [list $below $above]
}
set layers {M1 M2 M3 M4 M5 M6 M7}
foreach layer {M1 M2 M3 M4 M5 M6} {
  set box_x1 $x1
  set box_x2 $x2
  set box_y1 $y1
  set box_y2 $y2
  set index [lsearch $layers $layer]
  foreach neighbour [lrange $layers [expr { max($index - 1, 0) }] [expr { $index + 1 }]] {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $neighbour]]
    if { $grid == "NULL" } {
      continue
    }
    lassign [half_pitch_out [$grid getGridX] $box_x1 $box_x2] box_x1 box_x2
    lassign [half_pitch_out [$grid getGridY] $box_y1 $box_y2] box_y1 box_y2
  }
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $box_x1 $box_y1 $box_x2 $box_y2
}

# no row on the die's south edge: the ground rail there would lie half outside
# the die and take no via, so cells in the channel's and strip's first row
# had no ground
set die_bottom [[$block getDieArea] yMin]
foreach row [$block getRows] {
  if { [lindex [$row getOrigin] 1] == $die_bottom } {
    odb::dbRow_destroy $row
  }
}

# rows stop at the keep-out, so that no tap or endcap lands inside it
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2 } {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orientation [$row getOrient]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] row_x row_y
  set row_right [$box xMax]
  odb::dbRow_destroy $row

  set west_sites [expr { ($x1 - $row_x) / $spacing }]
  if { $west_sites > 0 } {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orientation HORIZONTAL $west_sites $spacing
  }
  set east_x [expr { $row_x + (($x2 - $row_x + $spacing - 1) / $spacing) * $spacing }]
  set east_sites [expr { ($row_right - $east_x) / $spacing }]
  if { $east_sites > 0 } {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orientation HORIZONTAL $east_sites $spacing
  }
}
