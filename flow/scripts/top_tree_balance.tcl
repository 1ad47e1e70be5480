# the top's register tree balanced at its subtrees
#
# The tree builder balances its tree before it repairs long clock wires, and
# the repair's buffers (wire*) stand on the branches that reach the east strip
# and the far ends of the spine. In x3 (the gated top on g4's views), at the
# end of the tree stage, the ungated registers of clk came in two groups on
# placement parasitics: the leaves under clkbuf_4_0 to clkbuf_4_7, with no
# repair buffer, 62 to 80 ps before the mean, and those behind wire4440 to
# wire4444, 9 to 97 ps after it (clkbuf_4_11 at (169, 99) drives wire4442 at
# (280, 163), which drives the east strip's leaves at (346, 105)). The clock
# gates, balanced against the ungated registers' mean, came between them, and
# sign-off's port skew (5% of the period, 47.2 ps, from the mean of all the
# registers) failed on 397 port registers of the early group at the ECO
# (u_fill_dist/entry0_data, u_sample_queue/in_data).
#
# Here, before the gates are flattened and balanced, the tree's ungated
# registers on FSU_BALANCE_CLOCK are brought near the arrival that
# FSU_TREE_BALANCE_RANK percent of them reach in the first pass. From the root down, the first
# tree buffer whose registers all lie more than FSU_TREE_BALANCE_PS before it
# gets delay buffers of about FSU_TREE_DELAY_PS each in front of its input,
# and the first whose registers all lie more than that after it takes its
# input from one or more stages further up, while the next driver up stands
# within FSU_TREE_LIFT_UM of the current one, so that the new wire is about
# as long as the old. A subtree with registers on both sides is looked at
# below its root. Each of FSU_TREE_BALANCE_PASSES passes corrects the
# estimates of the one before. Registers behind a clock gate or the scan
# clock mux are left to the steps that balance those.

proc tree_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# the ungated registers of the clock, each with its tree buffers from the leaf
# up; a register behind any other cell (a gate, the scan clock mux, an
# inverter) is left out
proc tree_registers { clock } {
  set found {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks $clock]] {
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if { [[$inst getMaster] isBlock] || [get_property $cell is_macro] } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set path {}
    set ungated 1
    set net [$iterm getNet]
    while { $net != "NULL" } {
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        break
      }
      set driver_inst [$driver getInst]
      if { ![tree_buffer $driver_inst] } {
        set ungated 0
        break
      }
      lappend path $driver_inst
      set net [[$driver_inst findITerm A] getNet]
    }
    if { $ungated && [llength $path] > 0 } {
      lappend found [list [get_property $pin arrival_max_rise] $path]
    }
  }
  return $found
}

proc tree_pin_arrival { inst mterm } {
  return [get_property [get_pins "[$inst getName]/$mterm"] arrival_max_rise]
}

# a chain of delay buffers in front of a tree buffer's input, placed on it and
# legalized later
proc tree_delay_buffers { block master inst count index_var } {
  upvar 1 $index_var index
  set iterm [$inst findITerm A]
  for { set i 0 } { $i < $count } { incr i } {
    set name "tree_delay_$index"
    incr index
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    set source [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $source
    [$buffer getFirstOutput] connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set iterm [$buffer findITerm A]
  }
}

if { [info exists ::env(FSU_TREE_BALANCE_PS)] } {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster $::env(FSU_GATE_DELAY_CELL)]
  set tolerance $::env(FSU_TREE_BALANCE_PS)
  set delay_index 0
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  for { set pass 1 } { $pass <= $::env(FSU_TREE_BALANCE_PASSES) + 1 } { incr pass } {
    set registers [tree_registers $::env(FSU_BALANCE_CLOCK)]
    if { [llength $registers] == 0 } {
      utl::error FLW 1060 "no ungated registers on $::env(FSU_BALANCE_CLOCK)"
    }
    set arrivals [lsort -real [lmap entry $registers { lindex $entry 0 }]]
    set last [expr { [llength $arrivals] - 1 }]
    if { $pass == 1 } {
      set target [lindex $arrivals [expr { int($last * $::env(FSU_TREE_BALANCE_RANK) / 100) }]]
    }
    set outside 0
    foreach arrival $arrivals {
      if { abs($arrival - $target) > $tolerance } {
        incr outside
      }
    }
    set quantiles {}
    foreach rank {0 10 25 50 75 90 100} {
      lappend quantiles [format "%.0f" [lindex $arrivals [expr { int($last * $rank / 100) }]]]
    }
    set summary [format "target %.1f ps, deciles 0 10 25 50 75 90 100 at %s ps, %d of %d further than %s ps from the target" \
      $target [join $quantiles " "] $outside [llength $arrivals] $tolerance]
    if { $pass > $::env(FSU_TREE_BALANCE_PASSES) } {
      utl::info FLW 1061 "ungated registers of $::env(FSU_BALANCE_CLOCK) after the subtree balance: $summary"
      break
    }

    # each tree buffer's registers, its children and its parent
    set low [dict create]
    set high [dict create]
    set sum [dict create]
    set count [dict create]
    set children [dict create]
    set roots [dict create]
    foreach entry $registers {
      lassign $entry arrival path
      set child ""
      foreach inst $path {
        set name [$inst getName]
        if { ![dict exists $count $name] } {
          dict set low $name $arrival
          dict set high $name $arrival
          dict set sum $name 0.0
          dict set count $name 0
          dict set children $name {}
        }
        dict set low $name [expr { min([dict get $low $name], $arrival) }]
        dict set high $name [expr { max([dict get $high $name], $arrival) }]
        dict set sum $name [expr { [dict get $sum $name] + $arrival }]
        dict incr count $name
        if { $child != "" && [lsearch -exact [dict get $children $name] $child] < 0 } {
          dict lappend children $name $child
        }
        set child $name
      }
      dict set roots $child 1
    }

    # from the roots down, the first buffer whose registers lie on one side
    set lifted 0
    set padded 0
    set pads 0
    set queue [dict keys $roots]
    while { [llength $queue] > 0 } {
      set name [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set error [expr { [dict get $sum $name] / [dict get $count $name] - $target }]
      set late [expr { [dict get $low $name] > $target + $tolerance }]
      set early [expr { [dict get $high $name] < $target - $tolerance }]
      if { !$late && !$early } {
        set queue [concat $queue [dict get $children $name]]
        continue
      }
      set inst [$block findInst $name]
      set iterm [$inst findITerm A]
      set current [tree_pin_arrival $inst A]
      set wanted [expr { $current - $error }]
      set estimate $current
      if { $late } {
        set net [$iterm getNet]
        while { $estimate - $wanted > $tolerance } {
          set driver [$net getFirstOutput]
          if { $driver == "NULL" || ![tree_buffer [$driver getInst]] } {
            break
          }
          set driver_inst [$driver getInst]
          set parent [[$driver_inst findITerm A] getNet]
          set parent_driver [$parent getFirstOutput]
          if { $parent_driver == "NULL" } {
            break
          }
          lassign [$driver_inst getLocation] driver_x driver_y
          lassign [[$parent_driver getInst] getLocation] parent_x parent_y
          set distance [ord::dbu_to_microns [expr { abs($parent_x - $driver_x) + abs($parent_y - $driver_y) }]]
          set stage [expr { [tree_pin_arrival $driver_inst [[$driver getMTerm] getName]] - [tree_pin_arrival $driver_inst A] }]
          if { $distance > $::env(FSU_TREE_LIFT_UM) || $estimate - $stage < $wanted - $tolerance } {
            break
          }
          set estimate [expr { $estimate - $stage }]
          set net $parent
        }
        if { $net != [$iterm getNet] } {
          $iterm disconnect
          $iterm connect $net
          incr lifted
        }
        utl::info FLW 1063 [format "%s: %d registers %.1f ps late, %.1f ps estimated after the move to %s" \
          $name [dict get $count $name] $error [expr { $estimate - $wanted }] [$net getName]]
      }
      set short [expr { $wanted - $estimate }]
      if { $short > $tolerance } {
        set buffers [expr { min(8, int(round($short / $::env(FSU_TREE_DELAY_PS)))) }]
        if { $buffers > 0 } {
          tree_delay_buffers $block $delay_master $inst $buffers delay_index
          incr padded
          incr pads $buffers
        }
      }
    }
    global_connect
    estimate_parasitics -placement
    utl::info FLW 1062 "pass $pass of the subtree balance, $summary: $lifted subtrees moved up their branch,\
      $pads delay buffers before $padded"
  }
}
