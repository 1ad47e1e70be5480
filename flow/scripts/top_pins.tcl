# top pins: samples and fill on the west edge of the spine, features on the
# east edge around the spine's axis, and control, register port, TAP and scan
# on the south edge: clocks, resets, TAP and scan enable on M5 at the
# channel's mouth, register port and scan on M5 and M7 below the east strip.
# top_pins_clear.tcl then moves any pin off the supply straps

source [file dirname [info script]]/top_geometry.tcl

set block [ord::get_db_block]

# port names by bus, bits in ascending order
set ports [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set index 0
  regexp {^(.*)\[([0-9]+)\]$} $name -> name index
  dict lappend ports $name [list $index [$bterm getName]]
}

proc pins_of { ports names } {
  set pins {}
  foreach name $names {
    foreach bit [lsort -integer -index 0 [dict get $ports $name]] {
      lappend pins [lindex $bit 1]
    }
  }
  return $pins
}

# spread pins evenly from low to high along one edge, taking the layers in
# turn, each pin on a track of its layer
proc place_edge { pins layers edge low high } {
  set tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
  set die [[ord::get_db_block] getDieArea]
  set die_width [expr { double([$die xMax]) / [[ord::get_db_tech] getDbUnitsPerMicron] }]
  set count [llength $pins]
  set step [expr { ($high - $low) / $count }]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    lassign [dict get $tracks $layer] offset pitch
    set along [expr { $low + ($index + 0.5) * $step }]
    set along [expr { $offset + round(($along - $offset) / $pitch) * $pitch }]
    set width [expr { double([[[ord::get_db_tech] findLayer $layer] getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron] }]
    # each pin runs along its layer's direction, into the die
    switch $edge {
      west { set location [list 0 $along]; set size [list 0.4 $width] }
      east { set location [list $die_width $along]; set size [list 0.4 $width] }
      south { set location [list $along 0]; set size [list $width 0.4] }
    }
    place_pin -pin_name $pin -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}

set ::top_pins_placed {}
proc place_group { pins layers edge low high } {
  place_edge $pins $layers $edge $low $high
  lappend ::top_pins_placed {*}$pins
}

# west edge, between the rows
set west [pins_of $ports {smp_valid smp_ready smp_data fill_valid fill_ready fill_addr fill_data}]
place_group $west {M4 M6} west [expr { $spine_bottom + 2 }] [expr { $spine_top - 2 }]

# east edge, centred on the spine's axis over the output queue
set east [pins_of $ports {feat_valid feat_ready feat_data}]
set east_span [expr { [llength $east] * 0.64 }]
place_group $east {M6} east [expr { $spine_axis - $east_span / 2 }] [expr { $spine_axis + $east_span / 2 }]

# south edge: clocks, resets, TAP and scan enable at the channel's mouth
set mouth [pins_of $ports {reg_clk reg_rst_n tap_tck tap_trst_n clk rst_n tap_tms tap_tdi tap_tdo scan_en}]
place_group $mouth {M5} south [expr { $slice_width + 1 }] [expr { $east_column_x - 1 }]

# register port and scan along the east strip's south edge, on M5 and M7 in
# turn: there every layer runs north to the spine, whereas over the slices
# only M7 does and a wire there has no way to step sideways
set register [pins_of $ports {reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata}]
set scan [pins_of $ports {scan_in scan_out}]
place_group [concat $register $scan] {M5 M7} south [expr { $strip_left + 1 }] [expr { $die_width - 1 }]

if { [llength $::top_pins_placed] != [llength [$block getBTerms]] } {
  utl::error FLW 933 "top pin plan places [llength $::top_pins_placed] of [llength [$block getBTerms]] ports"
}
