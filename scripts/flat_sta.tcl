set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set out $env(FLAT_OUT)
set parasitics $env(FLAT_PARASITICS)
set clocks $env(FLAT_CLOCKS)
set slices $env(FLAT_SLICES)
set sdc constraints/fsu_top.$mode.sdc
set started [clock seconds]

proc fail {message} {
  puts "FLAT STA FAIL: $message"
  exit 1
}

# a net or pin that the reader can't find only warns, and means that the file belongs to another netlist
proc read_parasitics {args} {
  sta::redirect_string_begin
  set status [catch {read_spef {*}$args} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} { fail "read_spef $args: $message" }
  if {[regexp -line {^Warning.*$} $text warning]} { fail "read_spef $args: $warning" }
}

# inputs
if {$mode ni {func mbist shift}} { fail "unknown mode $mode" }
if {$parasitics ni {spef none}} { fail "parasitics must be spef or none, not $parasitics" }
if {$clocks ni {propagated ideal}} { fail "clocks must be propagated or ideal, not $clocks" }
set inputs [list $env(FLAT_SLICE_NETLIST) $env(FLAT_TOP_NETLIST) $sdc {*}$env(FLAT_LIBS)]
if {$parasitics eq "spef"} {
  lappend inputs $env(FLAT_SLICE_SPEF) $env(FLAT_TOP_SPEF)
}
foreach file $inputs {
  if {![file isfile $file] || ![file readable $file]} { fail "missing input $file" }
}
file mkdir $out

# libraries of one corner
suppress_msg 1212
foreach lib $env(FLAT_LIBS) {
  read_liberty $lib
}

# both levels
read_verilog $env(FLAT_TOP_NETLIST)
read_verilog $env(FLAT_SLICE_NETLIST)
suppress_msg 198
if {[catch {link_design fsu_top} message]} { fail "link: $message" }
unsuppress_msg 198

set copies [get_cells -quiet -filter "ref_name == fsu_slice" *]
if {[llength $copies] != [llength $slices]} {
  fail "the top holds [llength $copies] copies of fsu_slice ([lmap copy $copies {get_full_name $copy}]), expected $slices"
}
foreach slice $slices {
  set instance [get_cells -quiet $slice]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "fsu_slice"} {
    fail "no instance $slice of fsu_slice in the top netlist"
  }
  if {[llength [get_cells -quiet $slice/*]] == 0} { fail "$slice holds no cells" }
}

# a cell without Liberty may only be physical, such as a tap cell, with no pin connected
set counts {}
foreach instance [get_cells -hierarchical -quiet -filter is_hierarchical==0 *] {
  dict incr counts [get_property $instance ref_name]
}
dict for {name count} $counts {
  if {[llength [get_lib_cells -quiet */$name]]} continue
  set instances [get_cells -hierarchical -filter "ref_name == $name" *]
  if {[llength [get_pins -quiet -of_objects $instances]]} { fail "$name has no Liberty view but connected pins" }
  puts "flat: $count instances of $name, without Liberty and with no pin connected"
}
puts "flat: [tcl::mathop::+ {*}[dict values $counts]] leaf cells"

# parasitics. The top's file comes first, because a file read at the top replaces the parasitics of
# each of its nets, while a port net read under a copy's path is added to the top net that it meets
if {$parasitics eq "spef"} {
  read_parasitics $env(FLAT_TOP_SPEF)
  foreach slice $slices {
    read_parasitics -path $slice $env(FLAT_SLICE_SPEF)
  }

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set report [open $out/annotation.rpt w]
  puts -nonewline $report $annotation
  close $report
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "report_parasitic_annotation gave no driver counts (see $out/annotation.rpt)"
  }
  # a driver with no load (the tree builder's dummy loads) has nothing to annotate
  set floating 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {![regexp {^\S+/\S+$} $name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] <= 1} {
      incr floating
    }
  }
  set unannotated [expr {$unannotated - $floating}]
  if {$unannotated || $partial} {
    fail "$unannotated unannotated and $partial partially annotated drivers (see $out/annotation.rpt)"
  }
}

# constraints. A pattern that matches nothing only warns, so every warning counts as an error here
if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
sta::redirect_string_begin
set status [catch {
  source $sdc

  # the register file has a typical view only, so it takes the slice's doubled derate
  set register_files [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -early -cell_delay 0.90 $register_files
  set_timing_derate -late -cell_delay 1.10 $register_files

  # the top's constraints hold only the top's memory test select. Each copy's own select is held as
  # the slice's func constraints hold it, and mbist and shift leave it free at both levels
  set select [dict get {func 1 mbist {} shift {}} $mode]
  if {$select ne ""} {
    foreach slice $slices {
      set_case_analysis $select [get_pins "$slice/u_mbist/mbist_sel\$*/QN"]
    }
  }

  # a clock gate whose test enable is held at 1 passes no rising edge in the timer, so shift leaves
  # scan_en free and its gated registers stay clocked
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
} message]
set constraints [sta::redirect_string_end]
puts -nonewline $constraints
if {$status} { fail "$sdc: $message" }
if {[regexp -line {^Warning.*$} $constraints warning]} { fail "$sdc: $warning" }
foreach key [array names ::clock_arrival::chosen] {
  puts "flat: port delays of [string map {, " count from "} $key]"
}

if {$clocks eq "propagated"} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
}
# every register must see a rising clock edge; the clocks property lists a clock even where the
# gate blocks its edges, so the arrival is read instead
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins get no rising edge, first [lindex $unclocked 0]"
}
puts "flat: every one of [llength [all_registers -clock_pins]] register clock pins is clocked"

set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# reports
check_setup -verbose > $out/check_setup.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout input_pin net} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout input_pin net} -digits 1 > $out/hold.rpt
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $out/setup_end.rpt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 > $out/hold_end.rpt

# every endpoint within FLAT_LIST_PS of a hold miss, with its slack, for the top's second ECO round,
# which reads the slices' paths from their timing views and takes the flat slack where it is worse
set list_ps $env(FLAT_LIST_PS)
if {![string is double -strict $list_ps]} { fail "FLAT_LIST_PS is no number: $list_ps" }
set listed 0
set stream [open $out/hold_list.txt w]
puts $stream "# hold endpoints within $list_ps ps, $mode $corner: pin, slack in ps"
foreach path_end [find_timing_paths -path_delay min -slack_max $list_ps -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint] {
  puts $stream [format "%s %.2f" [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  incr listed
}
close $stream
puts "flat: $listed hold endpoints within $list_ps ps listed"

set figures {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e20} { fail "no constrained $check path" }
  lappend figures [format %.1f $worst] [format %.1f [sta::total_negative_slack -$side]] [sta::endpoint_violation_count $side]
}

set result [open $out/result.txt w]
puts $result [list $mode $corner $parasitics $clocks {*}$figures [expr {[clock seconds] - $started}]]
close $result
puts "flat: $mode $corner setup [lrange $figures 0 2] hold [lrange $figures 3 5]"
