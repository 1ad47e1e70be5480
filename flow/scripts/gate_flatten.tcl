# one level under each clock gate
# the tree builder gives every gate a subtree of two BUFx24 levels, even for
# 8 to 64 registers within a few microns of it (g4: 1,835 tree cells against
# release 1.0's 990), and the ±5% derates turn that depth into skew between
# gates. Each subtree is replaced here: a gate of at most
# FSU_GATE_DIRECT_SINKS registers within FSU_GATE_LEAF_SPAN_UM drives them
# itself, and a larger or wider group is halved until each part fits, each
# part behind one FSU_GATE_LEAF_CELL at its centroid. In f6, cut by count
# alone, three leaves of 23 to 32 registers spread over 71 to 118 um gave 67
# clock pins 62 to 108 ps of slew at TT (sign-off's limit is 60).
# FSU_GATE_FLAT_CELL has the ICGx1's clock input capacitance and takes 92 fF
# at its output.

proc gate_subtree { net buffers_var sinks_var } {
  upvar 1 $buffers_var buffers
  upvar 1 $sinks_var sinks
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV)} $master] && [string match clkload* [$inst getName]] } {
      # the tree builder's dummy loads, which balanced the subtree's leaves
      lappend buffers $inst
    } elseif { [regexp {^(BUF|INV)} $master] && [string match clk* [$inst getName]] } {
      if { [string match INV* $master] } {
        # an inverting subtree is left to the tree builder
        return 0
      }
      lappend buffers $inst
      set output [$inst getFirstOutput]
      if { $output != "NULL" && [$output getNet] != "NULL" } {
        if { ![gate_subtree [$output getNet] buffers sinks] } {
          return 0
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return 1
}

# a gate's registers halved along the longer side of their box until each
# half has at most FSU_GATE_LEAF_SINKS of them within FSU_GATE_LEAF_SPAN_UM
# (half perimeter)
proc gate_span { iterms } {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  return [list [ord::dbu_to_microns [expr { $width + $height }]] [expr { $width >= $height ? 0 : 1 }]]
}

proc gate_groups { iterms } {
  lassign [gate_span $iterms] span axis
  if { [llength $iterms] <= $::env(FSU_GATE_LEAF_SINKS) && $span <= $::env(FSU_GATE_LEAF_SPAN_UM) } {
    return [list $iterms]
  }
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
  }
  set half [expr { [llength $ordered] / 2 }]
  return [concat [gate_groups [lrange $ordered 0 [expr { $half - 1 }]]] [gate_groups [lrange $ordered $half end]]]
}

proc gate_centroid { iterms } {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sx [expr { $sx + ([$box xMin] + [$box xMax]) / 2 }]
    set sy [expr { $sy + ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list [expr { $sx / [llength $iterms] }] [expr { $sy / [llength $iterms] }]]
}

if { [info exists ::env(FSU_GATE_DIRECT_SINKS)] } {
  set block [ord::get_db_block]
  set flat_master [[ord::get_db] findMaster $::env(FSU_GATE_FLAT_CELL)]
  set leaf_master [[ord::get_db] findMaster $::env(FSU_GATE_LEAF_CELL)]
  if { $flat_master == "NULL" || $leaf_master == "NULL" } {
    utl::error FLW 1050 "no cell $::env(FSU_GATE_FLAT_CELL) or $::env(FSU_GATE_LEAF_CELL) for the gates' subtrees"
  }
  set direct 0
  set sliced 0
  set leaves 0
  set kept 0
  set removed_buffers 0
  set gate_count 0
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    incr gate_count
    set net [[$inst findITerm GCLK] getNet]
    if { $net == "NULL" } {
      continue
    }
    set buffers {}
    set sinks {}
    if { ![gate_subtree $net buffers sinks] || [llength $sinks] == 0 } {
      incr kept
      continue
    }
    foreach iterm $sinks {
      $iterm disconnect
    }
    foreach buffer $buffers {
      set buffer_output [$buffer getFirstOutput]
      set buffer_net [expr { $buffer_output == "NULL" ? "NULL" : [$buffer_output getNet] }]
      odb::dbInst_destroy $buffer
      if { $buffer_net != "NULL" && [llength [$buffer_net getITerms]] == 0 && [llength [$buffer_net getBTerms]] == 0 } {
        odb::dbNet_destroy $buffer_net
      }
      incr removed_buffers
    }
    set count [llength $sinks]
    if { $count <= $::env(FSU_GATE_DIRECT_SINKS) && [lindex [gate_span $sinks] 0] <= $::env(FSU_GATE_LEAF_SPAN_UM) } {
      foreach iterm $sinks {
        $iterm connect $net
      }
      incr direct
    } else {
      foreach group [gate_groups $sinks] {
        set name "gate_leaf_$leaves"
        set leaf [odb::dbInst_create $block $leaf_master $name]
        set leaf_net [odb::dbNet_create $block "gate_leaf_net_$leaves"]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $net
        [$leaf getFirstOutput] connect $leaf_net
        foreach iterm $group {
          $iterm connect $leaf_net
        }
        $leaf setLocation {*}[gate_centroid $group]
        $leaf setPlacementStatus PLACED
        incr leaves
      }
      incr sliced
    }
    if { [$inst getMaster] != $flat_master } {
      $inst swapMaster $flat_master
    }
    # the tree builder moves gates up to 18 um off their flip-flops
    $inst setLocation {*}[gate_centroid $sinks]
    $inst setPlacementStatus PLACED
  }
  global_connect
  utl::info FLW 1051 "$gate_count clock gates as $::env(FSU_GATE_FLAT_CELL): $direct drive their registers directly,\
    $sliced through $leaves $::env(FSU_GATE_LEAF_CELL) leaves; $removed_buffers subtree buffers removed; $kept keep their subtree"
}
