# top grid: M1 and M2 rails with M5 and M6 straps in the top's own areas, M7
# straps joining the slices' M6 pins, and M8 and M9 as dense as the wide-metal
# rules allow, fed from the bump array (50 um, VDD and VSS alternating)

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

source [file dirname [info script]]/top_geometry.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# the M7 pairs stand over the middle of every slice supply pin, where the
# slice's supply current is taken from its M6 pins in the drop analysis
set m7_offset [expr { fmod([lindex $slice_middles 0] - ($m7_width + $m7_spacing) / 2.0, $m7_pitch) }]

# M9 pitch divides the 50 um bump pitch and a VDD and VSS pair is centred
# on each bump column, so every pad covers its own rail's straps alike
set bump_pitch 50.0
set die_width [expr {[$die dx] / double($dbu)}]
set bump_columns [expr {int($die_width / $bump_pitch)}]
set first_bump [expr {$die_width / 2.0 - ($bump_columns - 1) * $bump_pitch / 2.0}]
set m9_width 1.98
set m9_pitch [expr {$bump_pitch / 8.0}]
set m9_offset [expr {fmod($first_bump - $m9_pitch / 4.0, $m9_pitch)}]
set m9_spacing [expr {$m9_pitch / 2.0 - $m9_width}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.98 -spacing 1.02 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices: their M6 supply pins meet the M7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells fsu_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# memories: their M4 supply bars meet the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram_256x128} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}
