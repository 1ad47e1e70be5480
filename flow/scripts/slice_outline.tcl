# slice outline from the synthesized netlist: cells (flops counted as their
# scan twins) and macros fill FLOORPLAN_UTILIZATION percent of the core

set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $name -> drive] } {
    set master [$db findMaster SDFH$drive]
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# the core is at least as tall as the plan's 136 um slice, which holds three
# 42 um banks in an edge column; beyond that the slice is made 5 um wider than
# tall, so that the top (two slices, the 10 um channel and the 30 um east strip
# across, two slices and the 50 um spine up) stays square
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set margin [expr { 4 * $row_height }]

set core_target [expr { ($cell_area + $macro_area) * 100.0 / $::env(FLOORPLAN_UTILIZATION) }]
set core_height [expr { max(136.0 - 2 * $margin, (-5.0 + sqrt(25.0 + 4 * $core_target)) / 2) }]
set core_height [expr { round($core_height / $row_height) * $row_height }]
set core_width [expr { ceil($core_target / $core_height / $site_width) * $site_width }]
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]

puts [format "slice outline from the netlist: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

# the specified outline (specification, Sizing), once fixed, stands for every
# later netlist; the content must still fit it at the planned utilization
if { [info exists ::env(SLICE_DIE_SIZE)] && $::env(SLICE_DIE_SIZE) != "" } {
  lassign $::env(SLICE_DIE_SIZE) die_width die_height
  set core_width [expr { $die_width - 2 * $margin }]
  set core_height [expr { $die_height - 2 * $margin }]
  set utilization [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]
  puts [format "slice outline as specified: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
    $core_width $core_height $die_width $die_height $utilization]
  if { $utilization > $::env(FLOORPLAN_UTILIZATION) + 1.0 } {
    utl::error FLW 938 [format "the netlist fills %.2f%% of the specified slice core, over %s%% + 1" \
      $utilization $::env(FLOORPLAN_UTILIZATION)]
  }
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
