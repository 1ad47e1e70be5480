# delay in front of early clock leaves of port registers, for the routed top's
# second ECO round (top_eco2.tcl)
#
# Sign-off holds the registers on port paths within 5% of the period of the
# mean clock arrival (47.2 ps at 943 ps). After s2's routing the output
# queue's clock branch arrived about 55 ps ahead of the mean as a whole; the
# first round's port register step (port_registers.tcl) moved 129 registers
# one by one to other leaves, which gave scan-input hold misses against their
# unmoved chain neighbours, and found no nearer leaf for 34, up to 59.1 ps
# early in sign-off. Here the branch itself is delayed: the cell that drives
# the clock net of an early port register (its leaf: a tree buffer, a gate's
# leaf buffer or a clock gate) gets a delay cell in front of its clock input,
# so that every register of that leaf moves later together and the leaf's
# registers keep their skew among themselves.
#
# A leaf takes one delay cell a pass while its earliest port register stays
# more than target ps ahead of the mean, provided that its latest port
# register stays within target after the last measured step, and that every
# register on the leaf keeps setup_keep ps of setup slack at its outputs
# after it (a later launch takes the delay off the paths that the leaf's
# registers start). Late leaves are listed and left alone. port_registers.tcl
# is sourced first.
#
# The register port's flops are left out (other_clocks names their clock):
# the timer reaches them from the balanced clock as well, through the scan
# clock mux, so the arrival list holds them, hundreds of picoseconds ahead of
# the balanced clock's mean, and their leaves would each take every pass's
# delay cell. Their port skew is judged against their own clock, and in scan
# shift such a delay moves the register port's whole tree against the core's

# the earliest and latest offset from the mean among a leaf's port registers
proc offsets_of { pins arrivals mean } {
  set low ""
  set high ""
  foreach pin_name $pins {
    set offset [expr { [dict get $arrivals $pin_name] - $mean }]
    if { $low == "" || $offset < $low } {
      set low $offset
    }
    if { $high == "" || $offset > $high } {
      set high $offset
    }
  }
  return [list $low $high]
}
# the clock input of a leaf's driver: a gate's CLK, or a buffer's only input
proc clock_input_of { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    if { [[$iterm getMTerm] getName] == "CLK" } {
      return $iterm
    }
    lappend inputs $iterm
  }
  if { [llength $inputs] != 1 } {
    utl::error FLW 1144 "[$inst getName]: no single clock input to delay"
  }
  return [lindex $inputs 0]
}
# the worst setup slack at the outputs of the registers on a leaf's net
proc leaf_setup_slack { inst } {
  set worst ""
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] != "CLK" } {
      continue
    }
    set register [$iterm getInst]
    if { [[$register getMaster] isBlock] } {
      continue
    }
    foreach output [$register getITerms] {
      if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
        continue
      }
      set pin [get_pins -quiet "[$register getName]/[[$output getMTerm] getName]"]
      if { $pin == "" } {
        continue
      }
      set slack [get_property $pin slack_max]
      if { [string is double -strict $slack] && ($worst == "" || $slack < $worst) } {
        set worst $slack
      }
    }
  }
  return $worst
}

# arrivals: dict of register clock pin name to its arrival at the slow corner
# in ps, the mean of its late and early arrival as sign-off reads it, from a
# session with the slow corner alone (top_eco_slack.tcl), and mean their mean
# as sign-off gives it. target: the offset (ps) that a leaf's port registers
# are brought within; passes: the most delay cells a leaf; cell: the delay
# cell; first_step: the delay (ps) taken for a leaf's first cell, after which
# each leaf's last measured step is taken; setup_keep: the setup slack (ps)
# that a leaf's registers keep. The caller's session has both corners loaded
# and the derates on, where the timer's late arrival (arrival_max_rise) is the
# slow corner's late one, late_derate times the mean of late and early
# (constraints/fsu_top.common.sdc): a step measured on it is divided by
# late_derate. Returns the nets that changed.
proc delay_early_port_leaves { arrivals mean target passes cell first_step setup_keep late_derate other_clocks } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if { $master == "NULL" } {
    utl::error FLW 1140 "no delay cell $cell"
  }
  # the clock pins of registers of the other clocks
  set foreign [dict create]
  foreach clock_name $other_clocks {
    set clock [get_clocks -quiet $clock_name]
    if { $clock == "" } {
      utl::error FLW 1152 "no clock $clock_name, whose registers the port leaf delay leaves out"
    }
    set pins [all_registers -clock_pins -clock $clock]
    if { [llength $pins] == 0 } {
      utl::error FLW 1153 "no registers on $clock_name, whose registers the port leaf delay leaves out"
    }
    foreach pin $pins {
      dict set foreign [get_full_name $pin] $clock_name
    }
  }
  # the late arrival of every listed register now, to measure each step by.
  # The steps are read on estimated wires before and after each pass: an edit
  # drops the extracted parasitics of the nets whose pins it changes, and on
  # the slice's tree-stage database a first cell then read as a step of -26
  # to +11 ps against 18.5 ps for the second, as the wire of the net above
  # the leaf was lost. The caller reads its extraction again afterwards
  estimate_parasitics -placement
  set late [dict create]
  set mean_pins {}
  dict for {name arrival} $arrivals {
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      utl::error FLW 1141 "the arrival list names $name, which this database does not have"
    }
    dict set late $name [get_property $pin arrival_max_rise]
    # the mean is sign-off's, over the registers that are no macro or slice
    if { ![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
      lappend mean_pins $name
    }
  }
  # port registers of the balanced clock, grouped by the cell that drives their clock net
  set leaves [dict create]
  set count 0
  set left_out 0
  dict for {name cell} [port_register_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set pin [clock_pin_of $cell]
    if { $pin == "" } {
      continue
    }
    set pin_name [get_full_name $pin]
    if { ![dict exists $arrivals $pin_name] } {
      continue
    }
    if { [dict exists $foreign $pin_name] } {
      incr left_out
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      utl::error FLW 1142 "$pin_name: its clock net [$net getName] has no cell driver"
    }
    dict lappend leaves [[$driver getInst] getName] $pin_name
    incr count
  }
  utl::info FLW 1154 "$left_out port registers of [join $other_clocks {, }] left out"
  if { $count == 0 } {
    utl::error FLW 1143 "no port registers with a listed clock arrival"
  }
  set early_at_start 0
  set late_leaves 0
  dict for {driver pins} $leaves {
    lassign [offsets_of $pins $arrivals $mean] low high
    if { $low < -$target } {
      incr early_at_start
    }
    if { $high > $target } {
      incr late_leaves
      utl::warn FLW 1145 [format "leaf %s: a port register %.1f ps after the mean, left as it is" $driver $high]
    }
  }
  utl::info FLW 1146 [format "port registers: %d on %d leaves, %d leaves with one more than %s ps ahead of the mean %.1f ps" \
    $count [dict size $leaves] $early_at_start $target $mean]

  set touched {}
  set added 0
  set step [dict create]
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    # the leaves of a pass are chosen before its edits
    set chosen {}
    dict for {driver pins} $leaves {
      lassign [offsets_of $pins $arrivals $mean] low high
      if { $low >= -$target } {
        continue
      }
      set inst [$block findInst $driver]
      set expected [expr { [dict exists $step $driver] ? [dict get $step $driver] : $first_step }]
      if { $high + $expected > $target } {
        utl::warn FLW 1147 [format "leaf %s: %.1f to %.1f ps from the mean, no room for a further %.1f ps" \
          $driver $low $high $expected]
        continue
      }
      set slack [leaf_setup_slack $inst]
      if { $slack != "" && $slack - $expected < $setup_keep } {
        utl::warn FLW 1148 [format "leaf %s: %.1f ps from the mean, but its registers' setup slack of %.1f ps leaves no room" \
          $driver $low $slack]
        continue
      }
      lappend chosen $inst
    }
    foreach inst $chosen {
      set input [clock_input_of $inst]
      set net [$input getNet]
      set delay [odb::dbInst_create $block $master eco2_port_delay_$added]
      lassign [$inst getLocation] x y
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      set delay_net [odb::dbNet_create $block eco2_port_delay_net_$added]
      $delay_net setSigType CLOCK
      [$delay findITerm A] connect $net
      [$delay getFirstOutput] connect $delay_net
      $input disconnect
      $input connect $delay_net
      lappend touched $net $delay_net
      incr added
    }
    if { [llength $chosen] == 0 } {
      break
    }
    estimate_parasitics -placement
    # every listed register's step and the mean's; a leaf's next step is taken
    # to be as large as the mean step of its port registers in this pass
    set total 0.0
    set moved [dict create]
    dict for {name before} $late {
      set now [get_property [get_pins $name] arrival_max_rise]
      set shift [expr { ($now - $before) / $late_derate }]
      dict set moved $name $shift
      dict set arrivals $name [expr { [dict get $arrivals $name] + $shift }]
      dict set late $name $now
    }
    foreach name $mean_pins {
      set total [expr { $total + [dict get $moved $name] }]
    }
    set mean [expr { $mean + $total / [llength $mean_pins] }]
    foreach inst $chosen {
      set driver [$inst getName]
      set pins [dict get $leaves $driver]
      set sum 0.0
      foreach pin_name $pins {
        set sum [expr { $sum + [dict get $moved $pin_name] }]
      }
      dict set step $driver [expr { $sum / [llength $pins] }]
      lassign [offsets_of $pins $arrivals $mean] low high
      utl::info FLW 1149 [format "pass %d: leaf %s %.1f ps later, its port registers now %.1f to %.1f ps from the mean" \
        $pass $driver [dict get $step $driver] $low $high]
    }
    utl::info FLW 1150 [format "port delay pass %d: %d leaves delayed, mean %.1f ps" $pass [llength $chosen] $mean]
  }
  set worst 0.0
  set over 0
  dict for {driver pins} $leaves {
    foreach pin_name $pins {
      set offset [expr { [dict get $arrivals $pin_name] - $mean }]
      if { abs($offset) > abs($worst) } {
        set worst $offset
      }
      if { abs($offset) > $target } {
        incr over
      }
    }
  }
  utl::info FLW 1151 [format "%d port delay cells added; %d of %d port registers further than %s ps from the mean %.1f ps (furthest %.1f ps) on this session's estimate" \
    $added $over $count $target $mean $worst]
  return $touched
}
