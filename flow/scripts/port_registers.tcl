# port registers near the mean clock arrival, shared by the clock tree stage
# (cts_post.tcl) and the routed top's ECO (top_eco.tcl)
#
# Sign-off holds the registers on port paths within 5% of the period of the
# mean clock arrival (47.2 ps at 943 ps). Each port register on
# FSU_BALANCE_CLOCK further than max_offset from the mean moves to the leaf of
# the tree within leaf_um whose registers arrive nearest the mean; a leaf takes
# at most four, so that its own registers stay where they are. With a target
# above zero, the register moves instead to the leaf within target of the mean
# whose registers arrive nearest the register itself, so that its clock moves
# no further than it must: in the release rehearsal's ECO, u_fill_dist/
# entry0_addr[13] moved from 46.7 ps late to a leaf 2.9 ps late, and its path
# to u_fill_dist/slice_fill_addr[13] then missed hold at FF by 7.2 ps. The caller
# defines clock_arrival { pin }, the pin's arrival in ps as sign-off reads it
# (the mean of the late and the early arrival at the slow corner), and gives
# the mean; the port paths are the setup paths that the timer finds from the
# inputs and to the outputs under the constraints loaded. Returns a list of
# {register old_net new_net} moves, the nets as database objects.

proc clock_names { pin } {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

proc clock_pin_of { cell } {
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin lib_pin_name] == "CLK" } {
      return $pin
    }
  }
  return ""
}

source [file dirname [info script]]/clock_root.tcl

# the timer's port registers: the cells that the input ports reach and that
# reach the output ports on setup paths, as a dict of full name to cell
proc port_register_cells {} {
  # the registers that the input ports reach and that reach the output ports
  set port_pins {}
  foreach path_end [find_timing_paths -path_delay max -from [all_inputs -no_clocks] \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend port_pins [get_property $path_end endpoint]
  }
  foreach path_end [find_timing_paths -path_delay max -to [all_outputs] \
      -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
    lappend port_pins [get_property $path_end startpoint]
  }
  # the timer's cells: the database's names keep the netlist's escapes
  set port_cells [dict create]
  foreach pin $port_pins {
    # ports among the start and end points have no cell
    if { [catch { get_cells -quiet -of_objects $pin } cell] || [llength $cell] != 1 } {
      continue
    }
    dict set port_cells [get_full_name $cell] $cell
  }
  if { [dict size $port_cells] == 0 } {
    utl::error FLW 1020 "no port registers found"
  }
  return $port_cells
}

proc move_port_registers { max_offset mean leaf_um { target 0 } } {
  set block [ord::get_db_block]
  set port_cells [port_register_cells]
  # leaves of the tree: nets of tree buffers that drive registers of the
  # clock alone, with their registers' mean arrival
  set leaves {}
  foreach inst [$block getInsts] {
    if { ![string match clkbuf* [$inst getName]] } {
      continue
    }
    set output [get_pins -quiet "[$inst getName]/Y"]
    if { $output == "" } {
      continue
    }
    set net [get_nets -of_objects $output]
    set total 0.0
    set count 0
    foreach load [get_pins -of_objects $net] {
      if { [get_property $load direction] != "input" || [get_property $load lib_pin_name] != "CLK" } {
        continue
      }
      if { [[[sta::sta_to_db_inst [get_cells -of_objects $load]] getMaster] isBlock] } {
        continue
      }
      if { [lsearch -exact [clock_names $load] $::env(FSU_BALANCE_CLOCK)] < 0 } {
        set count 0
        break
      }
      set total [expr { $total + [clock_arrival $load] }]
      incr count
    }
    if { $count > 0 } {
      lassign [$inst getLocation] x y
      set db_net [sta::sta_to_db_net $net]
      lappend leaves [list $db_net [expr { $total / $count }] $x $y [tree_root $db_net]]
    }
  }
  set moves {}
  set over 0
  set worst 0.0
  set leaf_moves [dict create]
  dict for {name cell} $port_cells {
    set inst [sta::sta_to_db_inst $cell]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set pin [clock_pin_of $cell]
    if { $pin == "" || [lsearch -exact [clock_names $pin] $::env(FSU_BALANCE_CLOCK)] < 0 } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set offset [expr { [clock_arrival $pin] - $mean }]
    if { abs($offset) > abs($worst) } {
      set worst $offset
    }
    if { abs($offset) <= $max_offset } {
      continue
    }
    incr over
    lassign [$inst getLocation] x y
    set best ""
    # a register stays behind its own clock gate, or on the free clock
    set root [tree_root [$iterm getNet]]
    foreach leaf $leaves {
      lassign $leaf net arrival leaf_x leaf_y leaf_root
      set distance [expr { (abs($leaf_x - $x) + abs($leaf_y - $y)) / 1000.0 }]
      if { $distance > $leaf_um || $net == [$iterm getNet] || $leaf_root != $root
           || ([dict exists $leaf_moves $net] && [dict get $leaf_moves $net] >= 4) } {
        continue
      }
      if { $target > 0 } {
        if { abs($arrival - $mean) > $target } {
          continue
        }
        set score [expr { abs($arrival - $mean - $offset) + 0.5 * $distance }]
      } else {
        set score [expr { abs($arrival - $mean) + 0.5 * $distance }]
      }
      if { $best == "" || $score < $best_score } {
        set best $net
        set best_score $score
        set best_arrival $arrival
      }
    }
    if { $best == "" || abs($best_arrival - $mean) >= abs($offset) } {
      utl::warn FLW 979 [format "%s: %.1f ps from the mean clock arrival, and no leaf within %s um is nearer" $name $offset $leaf_um]
      continue
    }
    set old [$iterm getNet]
    dict incr leaf_moves $best
    $iterm disconnect
    $iterm connect $best
    lappend moves [list $name $old $best]
    utl::info FLW 989 [format "%s: %.1f ps from the mean clock arrival, moved to %s (its registers %.1f ps from it)" \
      $name $offset [$best getName] [expr { $best_arrival - $mean }]]
  }
  utl::info FLW 990 [format "port registers: %d of %d further than %s ps from the mean clock arrival %.1f ps (furthest %.1f ps), %d moved" \
    $over [dict size $port_cells] $max_offset $mean $worst [llength $moves]]
  return $moves
}
