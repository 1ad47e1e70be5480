# scan chains in clock leaf order, once the tree is built
#
# A scan hop has no logic between QN and SI, so at FF its hold slack is the
# flop's clock-to-QN less the SI hold time, the hold uncertainty, the flow's
# margin and the skew between the two flops' leaves. Stitched in placement
# order, most hops of release 1.0 ran from one leaf to another, and most of its
# hold buffers sat on them. Each chain keeps its flops, its lockup latches and
# its ends, and visits the flops of one leaf in a row, the leaves in the order
# in which the chain first reached them. A flop whose output also drives the
# next flop's D (a synchronizer's first stage) stays straight ahead of it.

proc scan_is_pass { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# the next chain element on a net: a scan flop's SI, a lockup latch's D, or
# an end (a scan output or a block's scan input), through buffers
proc scan_next { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match SDF* $master] && $pin == "SI" } {
      lappend found [list flop $inst]
    } elseif { [string match DLL* $master] && $pin == "D" } {
      lappend found [list latch $inst]
    } elseif { [[$inst getMaster] isBlock] && [string match scan_in* $pin] } {
      lappend found [list end $inst]
    } elseif { [scan_is_pass $inst] } {
      set output [[$inst getFirstOutput] getNet]
      if { $output != "NULL" } {
        set found [concat $found [scan_next $output]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]] } {
      lappend found [list end $bterm]
    }
  }
  return $found
}

proc scan_output_net { inst } {
  foreach name {QN Q} {
    set iterm [$inst findITerm $name]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# whether a flop's output reaches the next flop's D through buffers and inverters
proc scan_feeds_data { from to } {
  set net [[$to findITerm D] getNet]
  for { set depth 0 } { $depth < 4 && $net != "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return 0
    }
    if { [$driver getInst] == $from } {
      return 1
    }
    if { ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc scan_leaf { inst } {
  return [[[$inst findITerm CLK] getNet] getName]
}

set block [ord::get_db_block]
set hops_before 0
set hops_after 0
set hop_count 0
set rewired 0
for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] != "NULL" } { incr chain } {
  # the chain as it is: runs of flops between lockup latches
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set segments {}
  set segment {}
  set segment_sources [list $net]
  for { set step 0 } { $step < 1000000 } { incr step } {
    set next [scan_next $net]
    if { [llength $next] != 1 } {
      utl::error FLW 1034 "scan chain $chain: net [$net getName] reaches [llength $next] chain elements"
    }
    lassign [lindex $next 0] kind inst
    if { $kind == "end" } {
      break
    }
    set net [scan_output_net $inst]
    if { $net == "NULL" } {
      utl::error FLW 1035 "scan chain $chain: [$inst getName] drives nothing"
    }
    if { $kind == "latch" } {
      lappend segments $segment
      set segment {}
      lappend segment_sources $net
    } else {
      lappend segment $inst
    }
  }
  lappend segments $segment

  foreach segment $segments source [lrange $segment_sources 0 [expr { [llength $segments] - 1 }]] {
    if { [llength $segment] < 3 } {
      continue
    }
    # units: a flop with the flops that it feeds straight ahead
    set units {}
    set unit {}
    set previous ""
    foreach inst $segment {
      if { $previous != "" && ![scan_feeds_data $previous $inst] } {
        lappend units $unit
        set unit {}
      }
      lappend unit $inst
      set previous $inst
    }
    lappend units $unit

    # leaves in the order of first arrival; the last unit's leaf goes last,
    # with the last unit at its end, so that the chain's next element keeps
    # its driver
    set last_unit [lindex $units end]
    set last_leaf [scan_leaf [lindex $last_unit 0]]
    set leaves {}
    set by_leaf [dict create]
    foreach unit [lrange $units 0 end-1] {
      set leaf [scan_leaf [lindex $unit 0]]
      if { ![dict exists $by_leaf $leaf] && $leaf != $last_leaf } {
        lappend leaves $leaf
      }
      dict lappend by_leaf $leaf $unit
    }
    lappend leaves $last_leaf
    dict lappend by_leaf $last_leaf $last_unit
    set order {}
    foreach leaf $leaves {
      foreach unit [dict get $by_leaf $leaf] {
        set order [concat $order $unit]
      }
    }
    if { [llength $order] != [llength $segment] } {
      utl::error FLW 1036 "scan chain $chain: [llength $order] flops after ordering, [llength $segment] before"
    }

    # hops that change leaf, before and after
    for { set index 1 } { $index < [llength $segment] } { incr index } {
      incr hop_count
      if { [scan_leaf [lindex $segment $index]] != [scan_leaf [lindex $segment [expr { $index - 1 }]]] } {
        incr hops_before
      }
      if { [scan_leaf [lindex $order $index]] != [scan_leaf [lindex $order [expr { $index - 1 }]]] } {
        incr hops_after
      }
    }

    # SI of each flop to its new predecessor's output; a buffer left with no
    # load goes
    set from $source
    foreach inst $order {
      set scan_in [$inst findITerm SI]
      set old [$scan_in getNet]
      if { $old != $from } {
        $scan_in disconnect
        $scan_in connect $from
        incr rewired
        set driver [$old getFirstOutput]
        if { $driver != "NULL" && [scan_is_pass [$driver getInst]] && [llength [$old getITerms]] == 1
             && [llength [$old getBTerms]] == 0 } {
          odb::dbInst_destroy [$driver getInst]
          odb::dbNet_destroy $old
        }
      }
      set from [scan_output_net $inst]
    }
  }
}
utl::info FLW 1037 [format "scan chains in leaf order: %d of %d hops change leaf, %d before; %d scan inputs rewired" \
  $hops_after $hop_count $hops_before $rewired]
