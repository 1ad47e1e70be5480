# memories on the register tree
# each memory clock pin joins the leaf net of the nearest tree buffer that
# drives registers from the net the pin was taken from
source [file dirname [info script]]/clock_root.tcl

# leaves drive registers and no further tree buffer
set leaves {}
set inner_registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match clkbuf* [$inst getName]] } {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  set registers {}
  set inner 0
  foreach sink [$net getITerms] {
    if { ![$sink isInputSignal] } {
      continue
    }
    # clock gates are sinks of the trunk, which the tree builder balances
    # against their own subtrees, and neither leaves nor registers here
    if { [string match ICG* [[[$sink getInst] getMaster] getName]] } {
      continue
    }
    if { [[$sink getMTerm] getName] == "CLK" } {
      lappend registers $sink
    } elseif { [string match clkbuf* [[$sink getInst] getName]] } {
      set inner 1
    }
  }
  if { [llength $registers] == 0 } {
    continue
  }
  if { $inner } {
    foreach sink $registers {
      lappend inner_registers [list $sink [tree_root $net]]
    }
  } else {
    lappend leaves [list $inst $net [tree_root $net]]
  }
}

# the tree builder hangs a few registers straight on inner nets, up to
# 120 um from their driver, where the edge is far too slow: those join the
# nearest leaf as the memories do
set joined 0
foreach entry [concat $::memory_clock_pins $inner_registers] {
  lassign $entry iterm root
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf inst net leaf_root
    if { $leaf_root != $root } {
      continue
    }
    lassign [$inst getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 961 "no register tree leaf for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm disconnect
  $iterm connect $best
  incr joined
}
utl::info FLW 962 "$joined memory and inner-net register clock pins joined to register tree leaves"

# each gate's subtree cut to one level before the gates are balanced
source [file dirname [info script]]/gate_flatten.tcl

# memories ahead of their input registers
# a memory input needs 50 ps of hold at every corner, and with the memory on
# a leaf each input took about five hold buffers in release 1.0. Each memory
# gets a clock buffer of its own (FSU_MEMORY_CLOCK_BUFFER, at its clock pins)
# fed from the tree net within FSU_MEMORY_CLOCK_REACH_UM whose estimated
# arrival at the memory comes nearest FSU_MEMORY_CLOCK_ADVANCE_PS ahead of the
# earliest register that launches into it. All of it is read at the fast
# corner (early arrivals), where hold binds: g4 judged the advance at the
# slow corner, and its memories, 60 to 100 ps ahead there, were still short
# of hold at the fast corner (1,900 hold cells on their inputs). The estimate
# is the tap's arrival, FSU_MEMORY_CLOCK_WIRE_PS_UM for each micron to the
# memory, and FSU_MEMORY_CLOCK_BUFFER_PS for the buffer. The buffer's name
# starts with memory_clock_buffer, which the slice's ECO leaves alone.
if { [info exists ::env(FSU_MEMORY_CLOCK_ADVANCE_PS)] && [llength $::memory_clock_pins] > 0 } {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set buffer_master [[ord::get_db] findMaster $::env(FSU_MEMORY_CLOCK_BUFFER)]
  set tree_nets {}
  foreach inst [$block getInsts] {
    if { ![string match clkbuf* [$inst getName]] } {
      continue
    }
    set output [$inst getFirstOutput]
    lassign [$inst getLocation] x y
    lappend tree_nets [list [$output getNet] "[$inst getName]/[[$output getMTerm] getName]" $x $y \
      [tree_root [$output getNet]]]
  }
  # the clock pins of each memory, with the root they were taken from
  set memories [dict create]
  foreach entry $::memory_clock_pins {
    lassign $entry iterm root
    dict lappend memories [[$iterm getInst] getName] $iterm
    dict set roots [[$iterm getInst] getName] $root
  }
  set moves {}
  dict for {name iterms} $memories {
    set root [dict get $roots $name]
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $name]] {
      if { [get_property $pin direction] == "input" && ![get_property $pin is_clock] } {
        lappend inputs $pin
      }
    }
    # the launching registers of each input's shortest paths, read before
    # any other timing query frees the paths
    set starts {}
    foreach path_end [find_timing_paths -path_delay min -to $inputs -group_path_count [expr { 4 * [llength $inputs] }] \
        -endpoint_path_count 4] {
      lappend starts [get_full_name [get_property $path_end startpoint]]
    }
    set earliest ""
    foreach start_name [lsort -unique $starts] {
      set start [get_pins -quiet $start_name]
      if { $start == "" } {
        continue
      }
      set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "lib_pin_name == CLK"]
      if { $clock_pin == "" } {
        continue
      }
      set arrival [get_property $clock_pin arrival_min_rise]
      if { abs($arrival) < 1e9 && ($earliest == "" || $arrival < $earliest) } {
        set earliest $arrival
      }
    }
    if { $earliest == "" } {
      continue
    }
    set target [expr { $earliest - $::env(FSU_MEMORY_CLOCK_ADVANCE_PS) }]
    set box [[lindex $iterms 0] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set best ""
    foreach candidate $tree_nets {
      lassign $candidate net pin_name net_x net_y net_root
      if { $net_root != $root } {
        continue
      }
      set distance [ord::dbu_to_microns [expr { abs($net_x - $x) + abs($net_y - $y) }]]
      if { $distance > $::env(FSU_MEMORY_CLOCK_REACH_UM) } {
        continue
      }
      set estimate [expr { [get_property [get_pins $pin_name] arrival_min_rise] \
        + $::env(FSU_MEMORY_CLOCK_WIRE_PS_UM) * $distance + $::env(FSU_MEMORY_CLOCK_BUFFER_PS) }]
      if { $best == "" || abs($estimate - $target) < $best_error } {
        set best $net
        set best_error [expr { abs($estimate - $target) }]
        set best_estimate $estimate
        set best_distance $distance
      }
    }
    if { $best == "" } {
      utl::warn FLW 1039 "memory clock $name: no tree net within $::env(FSU_MEMORY_CLOCK_REACH_UM) um"
      continue
    }
    lappend moves [list $name $iterms $best $x $y $best_estimate $earliest $best_distance]
  }
  # the moves are made once every target is read on the old tree
  set count 0
  set placed {}
  foreach move $moves {
    lassign $move name iterms net x y estimate earliest distance
    set buffer [odb::dbInst_create $block $buffer_master memory_clock_buffer_cts_$count]
    set memory_net [odb::dbNet_create $block memory_clock_cts_$count]
    $memory_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer getFirstOutput] connect $memory_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $memory_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend placed [list $name [lindex $iterms 0] $estimate $earliest $distance]
    incr count
  }
  global_connect
  estimate_parasitics -placement
  foreach entry $placed {
    lassign $entry name iterm estimate earliest distance
    set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
    utl::info FLW 1038 [format "memory clock %s: tap %.0f um away, %.0f ps estimated, %.0f ps on its buffer, earliest launch %.0f ps (fast corner)" \
      $name $distance $estimate [get_property $pin arrival_min_rise] $earliest]
  }
}

# clock gates balanced against the ungated registers, the memories' clock
# buffers included
source [file dirname [info script]]/gate_balance.tcl

# slices on a branch of their own
# the slices' registers see the top's arrival at their pin plus their own
# insertion delay, so the branch to their pins and the top's own tree are
# evened out with buffers ahead of whichever is early
if { [llength $::block_clock_pins] > 0 } {
  set block [ord::get_db_block]
  set root [lindex $::block_clock_pins 0 1]
  set x 0
  set y 0
  foreach entry $::block_clock_pins {
    set box [[lindex $entry 0] getBBox]
    incr x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set count [llength $::block_clock_pins]
  set branch_driver [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FSU_SLICE_CLOCK_BUFFER)] clkbuf_slices]
  $branch_driver setLocation [expr { $x / $count }] [expr { $y / $count }]
  $branch_driver setPlacementStatus PLACED
  set branch [odb::dbNet_create $block clk_slices]
  $branch setSigType CLOCK
  [$branch_driver findITerm A] connect $root
  [$branch_driver getFirstOutput] connect $branch
  foreach entry $::block_clock_pins {
    [lindex $entry 0] connect $branch
  }
  detailed_placement
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  set stream [open $::env(FSU_SLICE_INSERTION)]
  set insertion [string trim [read $stream]]
  close $stream

  proc mean_register_arrival {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins -clock [get_clocks $::env(FSU_BALANCE_CLOCK)]] {
      if { [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
        continue
      }
      set total [expr { $total + [get_property $pin arrival_max_rise] }]
      incr count
    }
    return [expr { $total / $count }]
  }
  proc mean_slice_pin_arrival {} {
    set total 0.0
    foreach entry $::block_clock_pins {
      set iterm [lindex $entry 0]
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set total [expr { $total + [get_property $pin arrival_max_rise] }]
    }
    return [expr { $total / [llength $::block_clock_pins] }]
  }

  # top tree root: the loads of the root net other than the slices' branch
  set tree_loads {}
  foreach iterm [$root getITerms] {
    if { [$iterm isInputSignal] && [$iterm getInst] != $branch_driver } {
      lappend tree_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set step 0
  while { $step < 20 } {
    set top_arrival [mean_register_arrival]
    set slice_arrival [expr { [mean_slice_pin_arrival] + $insertion }]
    set difference [expr { $slice_arrival - $top_arrival }]
    utl::info FLW 964 [format "clock balance %d: top registers %.1f ps, slice registers %.1f ps" \
      $step $top_arrival $slice_arrival]
    if { abs($difference) < $::env(FSU_CLOCK_BALANCE_PS) } {
      break
    }
    incr step
    if { $difference > 0 } {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects [lindex $tree_loads 0]]] getLocation] load_x load_y
      set location [list [ord::dbu_to_microns $load_x] [ord::dbu_to_microns $load_y]]
      insert_buffer -buffer_cell $::env(FSU_SLICE_CLOCK_BUFFER) -load_pins $tree_loads -location $location \
        -buffer_name clkbuf_top_delay_$step -net_name clk_top_delay_$step
      set driver [[[$block findITerm [lindex $tree_loads 0]] getNet] getFirstOutput]
      set tree_loads [list "[[$driver getInst] getName]/A"]
    } else {
      insert_buffer -buffer_cell $::env(FSU_SLICE_CLOCK_BUFFER) -load_pins clkbuf_slices/A \
        -location [list [ord::dbu_to_microns [lindex [$branch_driver getLocation] 0]] \
          [ord::dbu_to_microns [lindex [$branch_driver getLocation] 1]]] -buffer_name clkbuf_slice_delay_$step -net_name clk_slice_delay_$step
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# scan clock into the register port's tree
# in scan mode the mux feeds the register port's tree from clk. The tree
# builder balances the mux's clk input as a sink of the clk tree: it put a
# chain of delay buffers at the clock pin on the south edge, and their last
# net ran from there to the mux in the east strip, across slice 1 (246 ps at
# FF in t8, with a slew of 857 ps), so that the port's flops came about 190 ps
# after the core's in shift. The mux's clk input is taken off that chain and
# hung on the net of the clk tree near the mux whose arrival, plus the mux and
# the port's own tree behind it, comes nearest the core registers' mean. The
# chain, which then drives nothing, is removed.
if { [info exists ::env(FSU_SCAN_CLOCK_MUX)] } {
  set block [ord::get_db_block]
  set mux [$block findInst $::env(FSU_SCAN_CLOCK_MUX)]
  if { $mux == "NULL" } {
    utl::error FLW 968 "no instance $::env(FSU_SCAN_CLOCK_MUX)"
  }
  set mux_input ""
  set other_inputs {}
  foreach iterm [$mux getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin [get_pins "$::env(FSU_SCAN_CLOCK_MUX)/[[$iterm getMTerm] getName]"]
    set names {}
    foreach clock [get_property $pin clocks] {
      lappend names [get_name $clock]
    }
    if { [lsearch -exact $names $::env(FSU_BALANCE_CLOCK)] >= 0 && [llength $names] == 1 } {
      set mux_input $iterm
    } elseif { [llength $names] > 0 } {
      lappend other_inputs $pin
    }
  }
  if { $mux_input == "" } {
    utl::error FLW 965 "no $::env(FSU_BALANCE_CLOCK) input on $::env(FSU_SCAN_CLOCK_MUX)"
  }
  set mux_pin "$::env(FSU_SCAN_CLOCK_MUX)/[[$mux_input getMTerm] getName]"

  estimate_parasitics -placement
  # the mux and the port's tree behind it, measured from the mux's other
  # clock input: the flow's constraints are func's, where the mux passes the
  # register port's own clock and clk does not reach the port's registers
  if { [llength $other_inputs] != 1 } {
    utl::error FLW 969 "$::env(FSU_SCAN_CLOCK_MUX) has [llength $other_inputs] clock inputs besides $::env(FSU_BALANCE_CLOCK); the port's tree cannot be measured"
  }
  set port_input_arrival [get_property [lindex $other_inputs 0] arrival_max_rise]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock [get_clocks $::env(FSU_SCAN_CLOCK_TREE)]] {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
    incr count
  }
  set behind [expr { $total / $count - $port_input_arrival }]
  if { $behind <= 0 } {
    utl::error FLW 969 [format "the port's tree behind the mux measures %.1f ps" $behind]
  }
  set core [mean_register_arrival]
  set target [expr { $core - $behind }]

  # the chain from the clock root to the mux input: buffers whose output
  # feeds nothing else
  set chain {}
  set net [$mux_input getNet]
  while { 1 } {
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if { $loads != 1 || [llength [$net getBTerms]] > 0 || $driver == "NULL"
         || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }

  # the route from a tree net to the mux keeps clear of the slices, which
  # block M2 to M6: an L-shaped path where one is clear, else the path along
  # the spine that top_corridors.tcl takes
  source [file dirname [info script]]/top_geometry.tcl
  set ::scan_clock_slices {}
  set die [$block getDieArea]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != [$slice_master getName] } {
      continue
    }
    set box [$inst getBBox]
    set edges {}
    foreach { edge die_edge step } [list [$box xMin] [$die xMin] 1 [$box yMin] [$die yMin] 1 \
        [$box xMax] [$die xMax] -1 [$box yMax] [$die yMax] -1] {
      if { abs($edge - $die_edge) < 1000 } {
        lappend edges [expr { $edge / 1000.0 - 10 * $step }]
      } else {
        lappend edges [expr { $edge / 1000.0 + $step }]
      }
    }
    lappend ::scan_clock_slices $edges
  }
  proc scan_clock_crosses { x1 y1 x2 y2 } {
    foreach box $::scan_clock_slices {
      lassign $box bx1 by1 bx2 by2
      if { max($x1, $x2) > $bx1 && min($x1, $x2) < $bx2 && max($y1, $y2) > $by1 && min($y1, $y2) < $by2 } {
        return 1
      }
    }
    return 0
  }
  # corners of the path from (x1, y1) to (x2, y2)
  proc scan_clock_path { x1 y1 x2 y2 spine_bottom spine_top } {
    if { ![scan_clock_crosses $x1 $y1 $x2 $y1] && ![scan_clock_crosses $x2 $y1 $x2 $y2] } {
      return [list [list $x1 $y1] [list $x2 $y1] [list $x2 $y2]]
    }
    if { ![scan_clock_crosses $x1 $y1 $x1 $y2] && ![scan_clock_crosses $x1 $y2 $x2 $y2] } {
      return [list [list $x1 $y1] [list $x1 $y2] [list $x2 $y2]]
    }
    if { min($y1, $y2) < $spine_bottom } {
      set lane [expr { $spine_bottom + 4.0 }]
    } else {
      set lane [expr { $spine_top - 4.0 }]
    }
    return [list [list $x1 $y1] [list $x1 $lane] [list $x2 $lane] [list $x2 $y2]]
  }
  proc scan_clock_length { corners } {
    set length 0.0
    for { set i 0 } { $i < [llength $corners] - 1 } { incr i } {
      lassign [lindex $corners $i] ax ay
      lassign [lindex $corners [expr { $i + 1 }]] bx by
      set length [expr { $length + abs($bx - $ax) + abs($by - $ay) }]
    }
    return $length
  }

  # the old chain goes
  $mux_input disconnect
  set removed {}
  foreach inst $chain {
    set output [[$inst getFirstOutput] getNet]
    lappend removed [$inst getName]
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    if { [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 } {
      odb::dbNet_destroy $output
    }
  }

  set per_um 0.45
  set added {}
  for { set round 1 } { $round <= 2 } { incr round } {
    # a second round takes the first one's buffers out again
    if { $round == 2 } {
      $mux_input disconnect
      foreach inst $added {
        set output [[$inst getFirstOutput] getNet]
        foreach iterm [$inst getITerms] {
          $iterm disconnect
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
      }
    }
    # candidate nets: outputs of the clk tree's buffers outside the chain. A
    # buffer at the tap and one every 60 um carry the clock to the mux; such a
    # chain is first estimated at 0.45 ps/um, and then at what the first one measured
    lassign [$mux getLocation] mux_x mux_y
    set mux_x [expr { $mux_x / 1000.0 }]
    set mux_y [expr { $mux_y / 1000.0 }]
    set best ""
    foreach inst [$block getInsts] {
      if { ![string match clkbuf* [$inst getName]] || [lsearch -exact $chain $inst] >= 0 } {
        continue
      }
      set output [$inst getFirstOutput]
      if { $output == "NULL" || [$output getNet] == "NULL" } {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
      set names {}
      foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
      }
      if { $names != [list $::env(FSU_BALANCE_CLOCK)] } {
        continue
      }
      lassign [$inst getLocation] x y
      set corners [scan_clock_path [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] $mux_x $mux_y $spine_bottom $spine_top]
      set estimate [expr { [get_property $pin arrival_max_rise] + 15.0 + $per_um * [scan_clock_length $corners] }]
      set error [expr { abs($estimate - $target) }]
      if { $best == "" || $error < $best_error } {
        set best [$output getNet]
        set best_error $error
        set best_name [$inst getName]
        set best_corners $corners
        set best_estimate $estimate
        set best_arrival [get_property $pin arrival_max_rise]
      }
    }
    if { $best == "" } {
      utl::error FLW 966 "no clk tree net for $::env(FSU_SCAN_CLOCK_MUX)"
    }


    set points [list [lindex $best_corners 0]]
    set next 60.0
    set start 0.0
    for { set i 0 } { $i < [llength $best_corners] - 1 } { incr i } {
      lassign [lindex $best_corners $i] ax ay
      lassign [lindex $best_corners [expr { $i + 1 }]] bx by
      set length [expr { abs($bx - $ax) + abs($by - $ay) }]
      while { $next < $start + $length } {
        set fraction [expr { ($next - $start) / $length }]
        lappend points [list [expr { $ax + ($bx - $ax) * $fraction }] [expr { $ay + ($by - $ay) * $fraction }]]
        set next [expr { $next + 60.0 }]
      }
      set start [expr { $start + $length }]
    }
    set buffer_master [[ord::get_db] findMaster $::env(FSU_SLICE_CLOCK_BUFFER)]
    set input $best
    set index 0
    set added {}
    foreach point $points {
      lassign $point x y
      set buffer [odb::dbInst_create $block $buffer_master clkbuf_scan_${round}_$index]
      $buffer setLocation [expr { round($x * 1000) }] [expr { round($y * 1000) }]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block clk_scan_${round}_$index]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer getFirstOutput] connect $output
      lappend added $buffer
      set input $output
      incr index
    }
    $mux_input connect $input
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
    global_connect

    estimate_parasitics -placement
    set measured [get_property [get_pins $mux_pin] arrival_max_rise]
    set length [scan_clock_length $best_corners]
    utl::info FLW 957 [format "scan clock round %d: %s's net through %d buffers over %.0f um, %.1f ps at the mux against %.1f ps estimated" \
      $round $best_name [llength $added] $length $measured $best_estimate]
    if { abs($measured - $target) < 10.0 || $length <= 0 } {
      break
    }
    set per_um [expr { ($measured - $best_arrival - 15.0) / $length }]
  }
  estimate_parasitics -placement
  utl::info FLW 967 [format "scan clock: mux clk input from %s's net through %d buffers over %.0f um, %.1f ps at the mux (%.1f ps estimated; target %.1f ps: core registers %.1f ps less %.1f ps behind the mux); %d chain buffers removed (%s)" \
    $best_name [llength $added] [scan_clock_length $best_corners] [get_property [get_pins $mux_pin] arrival_max_rise] \
    $best_estimate $target [mean_register_arrival] $behind [llength $removed] [join $removed " "]]
}

source [file dirname [info script]]/scan_leaf_order.tcl

# port budgets from the built tree
# the flow's SDC is read again, so that the port delays count from the
# registers' mean clock arrival (SDC_FILE is no longer set at this stage)
set ::clock_tree_built 1
read_sdc $::env(FSU_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper -setup
source [file dirname [info script]]/gate_skew.tcl
repair_timing_helper
detailed_placement
utl::info FLW 963 "placement violations after tree repair: [check_placement -verbose]"
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
