# clock gates balanced against the ungated registers
# the tree builder hangs the gates on a tree of their own, whose leaves reach
# them up to 80 ps apart, while the flops behind one gate lie within a few ps
# of each other. A gate whose flops' mean arrival is more than
# FSU_GATE_BALANCE_PS late against the ungated registers' mean takes its
# clock from the net one or more buffers up its own branch, the first whose
# estimated arrival (driver's slow arrival + 0.45 ps/um to the gate) is not
# too late. A gate still early then gets delay buffers of about
# FSU_GATE_DELAY_PS each in front of its clock pin (slow corner). Moving a
# gate onto another branch's leaf was tried first, and the longer leaf wires
# made that branch's own registers late.
proc gate_registers { pin } {
  set found {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if { [regexp {^(BUF|INV|HB)} [get_property $cell ref_name]] } {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set found [concat $found [gate_registers $output]]
      }
    } elseif { [get_property $load is_clock] } {
      lappend found $load
    }
  }
  return $found
}

# a delay buffer in front of a gate's clock pin, placed on the gate and
# legalized later
proc gate_delay_buffer { block master cell name } {
  set inst [sta::sta_to_db_inst $cell]
  set iterm [$inst findITerm CLK]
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
}

proc gate_error { cell registers target } {
  set sum 0.0
  foreach register $registers {
    set sum [expr { $sum + [get_property $register arrival_max_rise] }]
  }
  return [expr { $sum / [llength $registers] - $target }]
}

if { [info exists ::env(FSU_GATE_BALANCE_PS)] } {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set delays 0
  set delay_master [[ord::get_db] findMaster $::env(FSU_GATE_DELAY_CELL)]

  # each pass corrects the estimates of the one before
  for { set pass 1 } { $pass <= $::env(FSU_GATE_PASSES) } { incr pass } {
  set gates {}
  set gated [dict create]
  foreach cell [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
    set registers [gate_registers [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]]
    if { [llength $registers] > 0 } {
      lappend gates [list $cell $registers]
    }
    foreach register $registers {
      dict set gated [get_full_name $register] 1
    }
  }

  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if { [dict exists $gated [get_full_name $pin]] || [get_property [get_cells -of_objects $pin] is_macro] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { abs($arrival) < 1e9 } {
      set total [expr { $total + $arrival }]
      incr count
    }
  }
  set target [expr { $total / $count }]
  set tolerance $::env(FSU_GATE_BALANCE_PS)

  # late gates up their branch; the errors are read before any change
  set plan {}
  foreach entry $gates {
    lassign $entry cell registers
    lappend plan [list $cell [gate_error $cell $registers $target]]
  }
  set raised 0
  set padding {}
  foreach entry $plan {
    lassign $entry cell error
    set inst [sta::sta_to_db_inst $cell]
    set iterm [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    set current [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] arrival_max_rise]
    set wanted [expr { $current - $error }]
    set net [$iterm getNet]
    set estimate $current
    while { $estimate > $wanted + $tolerance } {
      set driver [$net getFirstOutput]
      if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
        break
      }
      set parent [[[$driver getInst] findITerm A] getNet]
      set parent_driver [$parent getFirstOutput]
      if { $parent_driver == "NULL" } {
        break
      }
      set parent_inst [$parent_driver getInst]
      lassign [$parent_inst getLocation] parent_x parent_y
      set distance [ord::dbu_to_microns [expr { abs($parent_x - $x) + abs($parent_y - $y) }]]
      set pin_name "[$parent_inst getName]/[[$parent_driver getMTerm] getName]"
      set estimate [expr { [get_property [get_pins $pin_name] arrival_max_rise] + 0.45 * $distance }]
      set net $parent
    }
    if { $net != [$iterm getNet] } {
      $iterm disconnect
      $iterm connect $net
      incr raised
    }
    set early [expr { $wanted - $estimate }]
    if { $early > $tolerance } {
      lappend padding [list $cell [expr { int(round($early / $::env(FSU_GATE_DELAY_PS))) }]]
    }
  }

  # early gates behind delay buffers, placed on the gate and legalized later
  set padded 0
  foreach entry $padding {
    lassign $entry cell buffers
    for { set i 0 } { $i < min($buffers, 6) } { incr i } {
      gate_delay_buffer $block $delay_master $cell "gate_delay_$delays"
      incr delays
      incr padded
    }
  }
  global_connect

  # tree buffers left driving nothing
  set removed 1
  set idle 0
  while { $removed } {
    set removed 0
    foreach inst [$block getInsts] {
      if { ![string match clkbuf* [$inst getName]] && ![string match gate_delay_* [$inst getName]] } {
        continue
      }
      set output [$inst getFirstOutput]
      set net [expr { $output == "NULL" ? "NULL" : [$output getNet] }]
      if { $net != "NULL" && [llength [$net getITerms]] > 1 } {
        continue
      }
      odb::dbInst_destroy $inst
      if { $net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
        odb::dbNet_destroy $net
      }
      set removed 1
      incr idle
    }
  }
  estimate_parasitics -placement
  utl::info FLW 1041 [format "pass %d, clock gates against the ungated mean of %.1f ps: %d of %d moved up their branch, %d delay buffers before %d, %d idle tree buffers removed" \
    $pass $target $raised [llength $gates] $padded [llength $padding] $idle]
  }
}

