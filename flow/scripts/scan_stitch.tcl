# stitch the scan flops into eight chains ordered by global placement
#
# The flops are cut into eight strips of equal count from west to east, chain i
# taking strip i, a clock gate's flops counted at their centroid. Each chain
# runs away from the scan pins' edge along the west half of its strip and back
# along the east half, and takes a gate's flops in a row where the first of
# them comes. A chain starts and ends on
# the clk tree, which times its scan ports, and takes the flops of any other
# tree (the reg_clk domain behind fsu_clock_mux) as one group in between, at
# the place where the first of them comes in placement order. A DLLx1 lockup
# latch ends every chain and sits wherever a chain passes from one tree to
# another. A synchronizer's first stage is stitched straight ahead of its own
# second stage, so that it feeds no other flop and never ends a chain.

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 8

regexp {(_ASAP7_75t_[A-Z]+)$} $::env(TAP_CELL_NAME) -> cell_suffix
set latch_master [$db findMaster DLLx1$cell_suffix]

proc flop_input_net { inst pin } {
  return [[$inst findITerm $pin] getNet]
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# the clock tree a flop hangs on: follow its clock net back through buffers,
# inverters and clock gates to a port or to the first other driver
proc clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return [$net getName]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [regexp {^(BUF|INV|HB|CKINV)} $master] } {
      set net [[$cell findITerm A] getNet]
    } elseif { [regexp {^ICG} $master] } {
      set net [[$cell findITerm CLK] getNet]
    } else {
      return [$cell getName]
    }
  }
  utl::error FLW 920 "clock of [$inst getName] not traced"
}

# the clock gate a flop hangs on, through buffers and inverters, or none
proc clock_gate { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [regexp {^ICG} $master] } {
      return [$cell getName]
    } elseif { [regexp {^(BUF|INV|HB|CKINV)} $master] } {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# synchronizer first stages with their second stages: the flops of an
# fsu_sync instance whose D does not come, through inverters or buffers, from
# a flop of the same instance, each paired with the member that it drives
proc sync_stage_pairs { block } {
  set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
  set paths {}
  while { [gets $netlist line] >= 0 } {
    if { [regexp {^module \\?fsu_sync\$[^.]+\.(\S+)} $line -> path] } {
      lappend paths [string map {. /} $path]
    }
  }
  close $netlist
  set pairs {}
  foreach path $paths {
    set members {}
    foreach inst [$block getInsts] {
      if { [string first $path/ [$inst getName]] == 0 && [string match SDFH* [[$inst getMaster] getName]] } {
        lappend members $inst
      }
    }
    set sources {}
    foreach inst $members {
      set driver [[flop_input_net $inst D] getFirstOutput]
      while { $driver != "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]] } {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
      }
      if { $driver == "NULL" } {
        dict set sources $inst ""
      } else {
        dict set sources $inst [$driver getInst]
      }
    }
    foreach inst $members {
      if { [lsearch $members [dict get $sources $inst]] >= 0 } {
        continue
      }
      set second ""
      foreach other $members {
        if { [dict get $sources $other] == $inst } {
          set second $other
        }
      }
      if { $second == "" } {
        utl::error FLW 925 "synchronizer first stage [$inst getName] drives no second stage"
      }
      lappend pairs [list $inst $second]
    }
  }
  return $pairs
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 921 "no port $name"
  }
  return [$bterm getNet]
}

proc new_latch { block master name data_net clock_net x y } {
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $clock_net
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $out
}

# scan flops that are not stitched yet
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    if { [[$inst findITerm SI] getNet] != "NULL" } {
      utl::error FLW 922 "[$inst getName] is already stitched"
    }
    lassign [center $inst] x y
    lappend flops [list $inst $x $y [clock_root $inst] [clock_gate $inst]]
  }
}
set flop_count [llength $flops]
if { $flop_count < $chain_count } {
  utl::error FLW 923 "only $flop_count scan flops"
}

# chains start and end on the edge that holds the scan pins
set core [$block getCoreArea]
set pin_box [[$block findBTerm {scan_in[0]}] getBBox]
set from_north [expr { [$pin_box yMin] > ([$core yMin] + [$core yMax]) / 2 }]

# first stages leave the strips and come back ahead of their second stages
set pairs [sync_stage_pairs $block]
set first_stages {}
set second_stages {}
foreach pair $pairs {
  lassign $pair first second
  lappend first_stages $first
  dict set second_stages $second $first
}
set placed {}
set waiting {}
foreach flop $flops {
  if { [lsearch $first_stages [lindex $flop 0]] >= 0 } {
    dict set waiting [lindex $flop 0] $flop
  } else {
    lappend placed $flop
  }
}
set flops $placed

# the tree that most flops hang on is clk's
set roots {}
foreach flop $flops {
  dict incr roots [lindex $flop 3]
}
set main_root [lindex [lsort -stride 2 -index 1 -integer -decreasing $roots] 0]

# a gate's flops are sorted into the strips at their centroid, so that a
# gate's group is cut only where a strip ends inside it
set gate_x [dict create]
set gate_count [dict create]
foreach flop $flops {
  set gate [lindex $flop 4]
  if { $gate != "" } {
    dict incr gate_x $gate [lindex $flop 1]
    dict incr gate_count $gate
  }
}
set keyed {}
foreach flop $flops {
  set gate [lindex $flop 4]
  if { $gate == "" } {
    lappend keyed [list [lindex $flop 1] [lindex $flop 1] $flop]
  } else {
    lappend keyed [list [expr { [dict get $gate_x $gate] / [dict get $gate_count $gate] }] [lindex $flop 1] $flop]
  }
}
set sorted {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend sorted [lindex $item 2]
}

set strip_count [llength $flops]
set split_groups 0
set lengths {}
set latch_count 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set first [expr { $chain * $strip_count / $chain_count }]
  set last [expr { ($chain + 1) * $strip_count / $chain_count - 1 }]
  set strip [lrange $sorted $first $last]
  set half [expr { [llength $strip] / 2 }]
  if { $from_north } {
    set out_direction -decreasing
    set back_direction -increasing
  } else {
    set out_direction -increasing
    set back_direction -decreasing
  }
  set out_leg [lsort -integer -index 2 $out_direction [lrange $strip 0 [expr { $half - 1 }]]]
  set back_leg [lsort -integer -index 2 $back_direction [lrange $strip $half end]]
  set order [concat $out_leg $back_leg]

  # each gate's flops in a row, where the first of them comes in the order,
  # so that a scan hop's launch and capture share the gate's subtree
  set members [dict create]
  foreach flop $order {
    if { [lindex $flop 4] != "" } {
      dict lappend members [lindex $flop 4] $flop
    }
  }
  set compact {}
  foreach flop $order {
    set gate [lindex $flop 4]
    if { $gate == "" } {
      lappend compact $flop
    } elseif { [dict exists $members $gate] } {
      set compact [concat $compact [dict get $members $gate]]
      if { [llength [dict get $members $gate]] < [dict get $gate_count $gate] } {
        incr split_groups
      }
      dict unset members $gate
    }
  }
  set order $compact

  # the other trees' flops as one group, each tree together and the larger
  # first, between two runs of clk flops
  set main {}
  set others {}
  set split -1
  foreach flop $order {
    if { [lindex $flop 3] == $main_root } {
      lappend main $flop
    } else {
      if { $split < 0 } {
        set split [llength $main]
      }
      dict incr others [lindex $flop 3]
    }
  }
  if { [llength $others] > 0 } {
    if { [llength $main] < 2 } {
      utl::error FLW 926 "chain $chain has too few clk flops to start and end on"
    }
    set split [expr { min(max($split, 1), [llength $main] - 1) }]
    set grouped [lrange $main 0 [expr { $split - 1 }]]
    foreach { root count } [lsort -stride 2 -index 1 -integer -decreasing $others] {
      foreach flop $order {
        if { [lindex $flop 3] == $root } {
          lappend grouped $flop
        }
      }
    }
    set order [concat $grouped [lrange $main $split end]]
  }

  # each first stage straight ahead of its second stage
  set stitched {}
  foreach flop $order {
    set inst [lindex $flop 0]
    if { [dict exists $second_stages $inst] } {
      set first [dict get $second_stages $inst]
      lappend stitched [dict get $waiting $first]
      dict unset waiting $first
    }
    lappend stitched $flop
  }
  set order $stitched

  set net [port_net $block "scan_in\[$chain\]"]
  set previous ""
  foreach flop $order {
    lassign $flop inst x y root
    if { $previous != "" && [lindex $previous 3] != $root } {
      lassign $previous previous_inst px py
      set net [new_latch $block $latch_master scan_lockup_${chain}_$latch_count \
        $net [flop_input_net $previous_inst CLK] $px $py]
      incr latch_count
    }
    [$inst findITerm SI] connect $net
    set net [flop_input_net $inst QN]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block scan_chain_${chain}_[$inst getId]]
      [$inst findITerm QN] connect $net
    }
    set previous $flop
  }

  # tail latch, then the scan_out port takes the latch instead of its tie
  lassign $previous previous_inst px py
  set tail [new_latch $block $latch_master scan_tail_$chain \
    $net [flop_input_net $previous_inst CLK] $px $py]
  set out_net [port_net $block "scan_out\[$chain\]"]
  set driver [$out_net getFirstOutput]
  if { $driver != "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
    # a port buffer: move its input
    set buffer_input [[$driver getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $tail
  } else {
    set tie_net $out_net
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    $bterm disconnect
    $bterm connect $tail
  }
  # drop a tie cell left without loads
  set tie_driver [$tie_net getFirstOutput]
  if { $tie_driver != "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 } {
    odb::dbInst_destroy [$tie_driver getInst]
    odb::dbNet_destroy $tie_net
  }
  lappend lengths [llength $order]
}

if { [dict size $waiting] > 0 } {
  utl::error FLW 927 "[dict size $waiting] synchronizer first stages were not stitched"
}
set mean [expr { double($flop_count) / $chain_count }]
set longest [tcl::mathfunc::max {*}$lengths]
utl::info FLW 924 [format "scan chains: %d flops, lengths %s, longest %.1f%% over the mean, %d lockup latches between trees, %d at tails, %d synchronizer first stages ahead of their second stages" \
  $flop_count [join $lengths " "] [expr { 100.0 * ($longest - $mean) / $mean }] $latch_count $chain_count [llength $pairs]]
utl::info FLW 1032 "scan chains: [dict size $gate_count] clock gates' flops each in a row, [expr { $split_groups / 2 }] of the groups cut between two chains"
