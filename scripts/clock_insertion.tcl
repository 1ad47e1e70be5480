# usage, from the repository root, one corner a session:
#   INSERTION_LIBS="..." INSERTION_DB=... INSERTION_SPEF=... INSERTION_SLICE=fsu_slice_slow.insertion \
#     openroad -exit -no_init -threads 1 scripts/clock_insertion.tcl
# INSERTION_LIBS holds the corner's cell and memory Liberty and the slice's timing view of that corner

proc fail { message } {
  puts "CLOCK INSERTION FAIL: $message"
  exit 1
}

foreach name {INSERTION_LIBS INSERTION_DB INSERTION_SPEF INSERTION_SLICE} {
  if { ![info exists ::env($name)] } {
    fail "$name not set"
  }
}
foreach file [list $::env(INSERTION_DB) $::env(INSERTION_SPEF) $::env(INSERTION_SLICE) {*}$::env(INSERTION_LIBS)] {
  if { ![file readable $file] } {
    fail "missing $file"
  }
}
set slice_lib [lsearch -inline -glob $::env(INSERTION_LIBS) *fsu_slice*.lib]
if { $slice_lib == "" } {
  fail "no fsu_slice Liberty in INSERTION_LIBS"
}

# design, wires and constraints
suppress_msg 1212
foreach lib $::env(INSERTION_LIBS) {
  read_liberty $lib
}
read_db $::env(INSERTION_DB)
read_spef $::env(INSERTION_SPEF)
set ::clock_tree_built 1
source constraints/fsu_top.func.sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation

# the slice's own tree: mean late arrival at its registers from the view step, and the range that
# its timing view carries on clk
set stream [open $::env(INSERTION_SLICE)]
set slice_mean [string trim [read $stream]]
close $stream
if { ![string is double -strict $slice_mean] } {
  fail "no figure in $::env(INSERTION_SLICE)"
}
set stream [open $slice_lib]
set text [read $stream]
close $stream
foreach side {min max} {
  set pattern "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)"
  if { ![regexp $pattern $text -> slice_$side] } {
    fail "no ${side}_clock_tree_path on clk in $slice_lib"
  }
}

# latency of the pin's rising edge, which clocks every register, latch and memory of the kit; a
# pin whose rise arrives after its fall is inverted, and its rise comes from the clock's fall
proc latency { pin side half } {
  set rise [get_property $pin arrival_${side}_rise]
  set fall [get_property $pin arrival_${side}_fall]
  if { ![string is double -strict $rise] || ![string is double -strict $fall] } {
    fail "no clock arrival at [get_full_name $pin]"
  }
  if { $rise > $fall } {
    set rise [expr { $rise - $half }]
  }
  return $rise
}

proc summary { label pins half } {
  set early {}
  set late {}
  foreach pin $pins {
    lappend early [latency $pin min $half]
    lappend late [latency $pin max $half]
  }
  if { ![llength $late] } {
    fail "$label: no clock pins"
  }
  set mean [expr { [tcl::mathop::+ {*}$late] / [llength $late] }]
  puts [format "insertion: %-24s %5d pins  early min %6.1f  late mean %6.1f  late max %6.1f ps" \
    $label [llength $late] [lindex [lsort -real $early] 0] $mean [lindex [lsort -real $late] end]]
}

# the top's own registers, latches and memories, by clock. all_registers -clock clk also returns the
# register port's registers behind the clock mux, which only reg_clk reaches in func, so each pin is
# kept only if its own clocks hold the one asked for
foreach clock {clk reg_clk tap_tck} {
  set half [expr { [get_property [get_clocks $clock] period] / 2.0 }]
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set names [lmap each [get_property $pin clocks] { get_full_name $each }]
    if { [get_property [get_cells -of_objects $pin] ref_name] != "fsu_slice" && [lsearch -exact $names $clock] >= 0 } {
      lappend pins $pin
    }
  }
  summary "$clock, top" $pins $half
}

# each slice's clk pin, and its registers behind it
set half [expr { [get_property [get_clocks clk] period] / 2.0 }]
puts [format "insertion: slice tree from its clk pin: min %.1f, mean %.1f, max %.1f ps" $slice_min $slice_mean $slice_max]
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set pin [get_pins $slice/clk]
  if { [llength $pin] != 1 } {
    fail "no clk pin on $slice"
  }
  set early [latency $pin min $half]
  set late [latency $pin max $half]
  puts [format "insertion: %-24s pin early %6.1f  late %6.1f  registers min %6.1f  mean %6.1f  max %6.1f ps" \
    "clk, $slice" $early $late [expr { $early + $slice_min }] [expr { $late + $slice_mean }] [expr { $late + $slice_max }]]
}
