# timing view of a level for one mode and corner
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)
set mode $::env(FSU_VIEW_MODE)
if { [llength $corner] != 1 } {
  utl::error FLW 953 "timing views are written one corner a session, not for $corner"
}

# write_timing_model counts an input's driving cell into every arc, so the
# view is written from a copy of the mode's constraints without drivers
set stream [open constraints/$design.$mode.sdc]
set text [read $stream]
close $stream
if { [regsub -all -line {^set port_drivers 1$} $text {set port_drivers 0} text] != 1 } {
  utl::error FLW 954 "constraints/$design.$mode.sdc does not set port_drivers 1 exactly once"
}
set view_sdc $::env(RESULTS_DIR)/${design}_${mode}_views.sdc
set stream [open $view_sdc w]
puts -nonewline $stream $text
close $stream

set ::clock_tree_built 1
read_sdc $view_sdc
# OpenSTA passes no rising edge through a clock gate whose test enable is held
# at 1: the shift view leaves scan_en free, so that the gated registers keep
# their arcs and count in the insertion delay
if { $mode == "shift" } {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final_$corner.spef

# mean late arrival of clk at the registers, for the next level's tree
set total 0.0
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
  set total [expr { $total + [get_property $pin arrival_max_rise] }]
  incr count
}
set insertion [expr { $count > 0 ? $total / $count : 0.0 }]
set stream [open $::env(RESULTS_DIR)/${design}_${mode}_$corner.insertion w]
puts $stream [format "%.1f" $insertion]
close $stream
utl::info FLW 955 [format "%s %s: mean clock arrival at %d registers: %.1f ps" $mode $corner $count $insertion]

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design \
  $::env(RESULTS_DIR)/${design}_${mode}_$corner.lib

# the slice's abstract comes with its flow views, which the top is built on
if { [env_var_equals FSU_VIEW_ABSTRACT 1] } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef
}
