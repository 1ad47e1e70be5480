# routing blockages on the slices' margins
#
# The slice's abstract blocks M1 to M6 over its core only: a margin of
# 1.08 um on its west and east sides and of 0.175 um on its south side lies
# inside its outline but outside the obstruction. The global router takes
# these margins as free space. On the eco2 views the tree net
# clknet_4_10__leaf_clk_regs, from the spine to the east strip and the channel
# between the slice columns, was routed down over slice 1 on M7, then 170 um
# along the die's south edge on M2 in the slices' south margins and up the
# east margin of slice 1 on M3: 531 um of guides for a net whose pins span
# 249 um, 783 ps of slew at FF and 261 ps of wire delay, and hold repair at
# global route started from -192.8 ps at u_mbist_ctrl/reg_snap_data[38].
# Each margin is blocked here on M1 to M6, except that the east margin keeps
# M6, on which the slice's east pins stand (its north pins are on M5, inside
# the obstruction's extent). Over the slice the top keeps M7 alone, as the
# abstract intends. The margins are taken from the abstract, so a new
# abstract moves them.
set margin_block [ord::get_db_block]
set margin_tech [ord::get_db_tech]
set margin_count 0
foreach inst [$margin_block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] != "fsu_slice" } {
    continue
  }
  # the master's obstruction extent on M2, in the master's coordinates
  set ox1 ""
  foreach obs [$master getObstructions] {
    if { [[$obs getTechLayer] getName] != "M2" } {
      continue
    }
    if { $ox1 == "" } {
      lassign [list [$obs xMin] [$obs yMin] [$obs xMax] [$obs yMax]] ox1 oy1 ox2 oy2
    } else {
      set ox1 [expr { min($ox1, [$obs xMin]) }]
      set oy1 [expr { min($oy1, [$obs yMin]) }]
      set ox2 [expr { max($ox2, [$obs xMax]) }]
      set oy2 [expr { max($oy2, [$obs yMax]) }]
    }
  }
  if { $ox1 == "" } {
    utl::error FLW 1101 "[$inst getName]: the slice abstract has no M2 obstruction"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  # margins in the master's coordinates, each with the layers it blocks
  set margins {}
  if { $ox1 > 0 } {
    lappend margins [list 0 0 $ox1 $height {M1 M2 M3 M4 M5 M6}]
  }
  if { $ox2 < $width } {
    lappend margins [list $ox2 0 $width $height {M1 M2 M3 M4 M5}]
  }
  if { $oy1 > 0 } {
    lappend margins [list 0 0 $width $oy1 {M1 M2 M3 M4 M5 M6}]
  }
  if { $oy2 < $height } {
    lappend margins [list 0 $oy2 $width $height {M1 M2 M3 M4 M5 M6}]
  }
  # the master's coordinates onto the die: the outline's lower left corner
  # plus the orientation's mirroring
  set box [$inst getBBox]
  set orient [$inst getOrient]
  foreach margin $margins {
    lassign $margin x1 y1 x2 y2 layers
    switch $orient {
      R0 { set xs [list $x1 $x2]; set ys [list $y1 $y2] }
      MX { set xs [list $x1 $x2]; set ys [list [expr { $height - $y2 }] [expr { $height - $y1 }]] }
      MY { set xs [list [expr { $width - $x2 }] [expr { $width - $x1 }]]; set ys [list $y1 $y2] }
      R180 {
        set xs [list [expr { $width - $x2 }] [expr { $width - $x1 }]]
        set ys [list [expr { $height - $y2 }] [expr { $height - $y1 }]]
      }
      default { utl::error FLW 1102 "[$inst getName]: orientation $orient is not handled" }
    }
    lassign $xs wx1 wx2
    lassign $ys wy1 wy2
    foreach layer_name $layers {
      odb::dbObstruction_create $margin_block [$margin_tech findLayer $layer_name] \
        [expr { [$box xMin] + $wx1 }] [expr { [$box yMin] + $wy1 }] \
        [expr { [$box xMin] + $wx2 }] [expr { [$box yMin] + $wy2 }]
      incr margin_count
    }
  }
}
utl::info FLW 1100 "$margin_count routing blockages on the slices' margins"
