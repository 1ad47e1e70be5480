# setup repair on the legal placement: synthesis maps to LVT alone, so the
# sizing and SLVT swaps made here are the ones that the placed paths need
set block [ord::get_db_block]

# clock gates among their flops
# the placer pulls a gate towards the driver of its enable, up to 45 um from
# the flops that it clocks; it goes to their centroid, so that its subtree
# stays short, and the setup repair below mends the longer enable wire
set gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if { $gated == "NULL" } {
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [$gated getITerms] {
    if { [$iterm isInputSignal] } {
      set box [[$iterm getInst] getBBox]
      incr x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      incr y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      incr count
    }
  }
  if { $count == 0 } {
    continue
  }
  set box [$inst getBBox]
  $inst setLocation [expr { $x / $count - [$box getDX] / 2 }] [expr { $y / $count - [$box getDY] / 2 }]
  incr gates
}
if { $gates > 0 } {
  detailed_placement
  utl::info FLW 1033 "$gates clock gates moved to the centroids of their flops"
}
estimate_parasitics -placement

# a register that the placer put beside its loads, at the far end of a long
# input wire, while its outputs have time to spare: it goes next to the cell
# that drives it, the repeaters of the old wire are removed, and the wire is
# then buffered on the output side
# the candidates are found first, because an edit or the next path search
# frees the paths
set failing {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
  set cell [get_cells -of_objects [get_property $path_end endpoint]]
  if { $cell != "" && [string match SDFH* [get_property $cell ref_name]] } {
    lappend failing [list $cell [get_property $path_end slack]]
  }
}
set candidates {}
foreach item $failing {
  lassign $item cell input_slack
  set output_paths [find_timing_paths -from $cell -path_delay max -group_path_count 1]
  if { [llength $output_paths] == 0 } {
    continue
  }
  set output_slack [get_property [lindex $output_paths 0] slack]
  if { $output_slack + $input_slack >= 50 } {
    lappend candidates [list [sta::sta_to_db_inst $cell] $input_slack $output_slack]
  }
}

set moved {}
foreach candidate $candidates {
  lassign $candidate flop input_slack output_slack
  set net [[$flop findITerm D] getNet]
  set repeaters {}
  set driver [$net getFirstOutput]
  while { $driver != "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]
    && [llength [$net getITerms]] == 2 } {
    lappend repeaters [[$driver getInst] getName]
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [$net getFirstOutput]
  }
  if { $driver == "NULL" || [llength $repeaters] == 0 } {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  remove_buffers {*}$repeaters
  $flop setLocation $x $y
  lappend moved "[$flop getName] ([format %.0f $input_slack] ps in, [format %.0f $output_slack] ps out)"
}
if { [llength $moved] > 0 } {
  utl::info FLW 941 "registers moved to their drivers: [join $moved {, }]"
  detailed_placement
  estimate_parasitics -placement
  repair_design_helper
}

repair_timing_helper -setup
detailed_placement
utl::info FLW 940 "placement violations after setup repair: [check_placement -verbose]"
estimate_parasitics -placement
