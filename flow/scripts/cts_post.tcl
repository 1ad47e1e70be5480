# memories on the register tree
# each memory clock pin joins the leaf net of the nearest tree buffer that
# drives registers from the net the pin was taken from
proc tree_root { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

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
# builder delays clk at the mux input to the registers' own insertion, so
# that the port's registers, with their tree behind the mux, came 330 ps
# late against the clk registers in shift; delay buffers ahead of the mux
# are taken out until the two agree
if { [info exists ::env(FSU_SCAN_CLOCK_MUX)] } {
  set block [ord::get_db_block]
  set mux [$block findInst $::env(FSU_SCAN_CLOCK_MUX)]
  set mux_input ""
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
    }
  }
  if { $mux_input == "" } {
    utl::error FLW 965 "no $::env(FSU_BALANCE_CLOCK) input on $::env(FSU_SCAN_CLOCK_MUX)"
  }
  set mux_pin "$::env(FSU_SCAN_CLOCK_MUX)/[[$mux_input getMTerm] getName]"
  set mux_output "$::env(FSU_SCAN_CLOCK_MUX)/[[[$mux getFirstOutput] getMTerm] getName]"

  # delay buffers on the way from the clock root to the mux, nearest first
  set chain {}
  set net [$mux_input getNet]
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    if { [string match delaybuf* [[$driver getInst] getName]] } {
      lappend chain [[$driver getInst] getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }

  estimate_parasitics -placement
  set register_tree 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock [get_clocks $::env(FSU_SCAN_CLOCK_TREE)]] {
    set register_tree [expr { $register_tree + [get_property $pin arrival_max_rise] }]
    incr count
  }
  set register_tree [expr { $register_tree / $count - [get_property [get_pins $mux_output] arrival_max_rise] }]
  set excess [expr { [get_property [get_pins $mux_pin] arrival_max_rise] + $register_tree \
    - [mean_register_arrival] }]
  utl::info FLW 966 [format "scan clock: %.1f ps late at the register port's registers, %d delay buffers ahead of the mux" \
    $excess [llength $chain]]
  set removed {}
  foreach name $chain {
    set delay [expr { [get_property [get_pins $name/Y] arrival_max_rise] \
      - [get_property [get_pins $name/A] arrival_max_rise] }]
    if { $excess < $delay / 2 } {
      break
    }
    lappend removed $name
    set excess [expr { $excess - $delay }]
  }
  if { [llength $removed] > 0 } {
    remove_buffers {*}$removed
    detailed_placement
    estimate_parasitics -placement
  }
  utl::info FLW 967 [format "scan clock: %d delay buffers removed, %.1f ps left" [llength $removed] $excess]
}

# port budgets from the built tree
# the flow's SDC is read again, so that the port delays count from the
# registers' mean clock arrival (SDC_FILE is no longer set at this stage)
set ::clock_tree_built 1
read_sdc $::env(FSU_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
utl::info FLW 963 "placement violations after tree repair: [check_placement -verbose]"
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
