# a buffer at each slice's clock pin
# the slices' branch (cts_post.tcl) ran as one net from the centre of the four
# pins to each of them, and in run s1 flat timing read a 293 ps edge at FF on
# the root buffers inside u_slice2. The slice is closed with a BUFx4 at its
# pin; the slow edge spread its gated and ungated branches from 45 ps apart to
# 74, and 317 endpoints inside the slices missed hold by up to 9.3 ps. Each pin
# now gets a buffer of its own just outside the slice, on the spine's side, and
# the branch is balanced against the top's registers again
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set middle_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
set ::slice_pin_buffers 0
foreach entry $::block_clock_pins {
  set iterm [lindex $entry 0]
  set box [$iterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  if { [$box yMin] < $middle_y } {
    set y [expr { [$box yMax] / double($dbu) + 2.0 }]
  } else {
    set y [expr { [$box yMin] / double($dbu) - 2.0 }]
  }
  set name [[$iterm getInst] getName]
  insert_buffer -buffer_cell $::env(FSU_SLICE_PIN_BUFFER) -load_pins [list "$name/[[$iterm getMTerm] getName]"] \
    -location [list $x $y] -buffer_name clkbuf_pin_$name -net_name clk_pin_$name
  [$iterm getNet] setSigType CLOCK
  incr ::slice_pin_buffers
}
detailed_placement
estimate_parasitics -placement

# balance again
set stream [open $::env(FSU_SLICE_INSERTION)]
set pin_insertion [string trim [read $stream]]
close $stream

proc top_register_arrival {} {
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

proc slice_pin_arrival {} {
  set total 0.0
  foreach entry $::block_clock_pins {
    set iterm [lindex $entry 0]
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $::block_clock_pins] }]
}

# the delay buffer that drives the slices' branch, if any
proc slice_delay_buffer {} {
  set driver [[[[ord::get_db_block] findInst clkbuf_slices] findITerm A] getNet]
  set driver [$driver getFirstOutput]
  if { $driver != "NULL" && [string match clkbuf_slice*delay* [[$driver getInst] getName]] } {
    return [$driver getInst]
  }
  return ""
}

set branch_head [$block findInst clkbuf_slices]
for { set step 0 } { $step < 10 } { incr step } {
  set top_arrival [top_register_arrival]
  set slice_arrival [expr { [slice_pin_arrival] + $pin_insertion }]
  set difference [expr { $slice_arrival - $top_arrival }]
  utl::info FLW 1040 [format "clock balance with pin buffers %d: top registers %.1f ps, slice registers %.1f ps" \
    $step $top_arrival $slice_arrival]
  if { abs($difference) < $::env(FSU_CLOCK_BALANCE_PS) } {
    break
  }
  set delay [slice_delay_buffer]
  if { $difference > 0 && $delay != "" } {
    # one delay buffer out of the slices' branch
    set input [[$delay findITerm A] getNet]
    set output [[$delay getFirstOutput] getNet]
    foreach load [$output getITerms] {
      if { [$load getInst] != $delay } {
        $load disconnect
        $load connect $input
      }
    }
    utl::info FLW 1041 "[$delay getName] taken out of the slices' branch"
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
  } elseif { $difference > 0 } {
    # a delay buffer ahead of the top's own tree
    set root [lindex $::block_clock_pins 0 1]
    set tree_loads {}
    foreach iterm [$root getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && ![string match clkbuf_slice* [$inst getName]] } {
        lappend tree_loads "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects [lindex $tree_loads 0]]] getLocation] load_x load_y
    insert_buffer -buffer_cell $::env(FSU_SLICE_CLOCK_BUFFER) -load_pins $tree_loads \
      -location [list [ord::dbu_to_microns $load_x] [ord::dbu_to_microns $load_y]] \
      -buffer_name clkbuf_top_pin_delay_$step -net_name clk_top_pin_delay_$step
  } else {
    # a delay buffer ahead of the slices' branch
    lassign [$branch_head getLocation] head_x head_y
    insert_buffer -buffer_cell $::env(FSU_SLICE_CLOCK_BUFFER) -load_pins clkbuf_slices/A \
      -location [list [ord::dbu_to_microns $head_x] [ord::dbu_to_microns $head_y]] \
      -buffer_name clkbuf_slice_pin_delay_$step -net_name clk_slice_pin_delay_$step
  }
  detailed_placement
  estimate_parasitics -placement
}
