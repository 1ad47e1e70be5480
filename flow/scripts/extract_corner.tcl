# parasitics of a final database for one corner, with the layer values that the
# flow's final report extracts with. The kit's rules hold one process corner,
# so each corner's file comes from its model 0.
source $::env(SCRIPTS_DIR)/util.tcl
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 952 "parasitics are extracted one corner a session, not for $::env(CORNERS)"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
source_env_var_if_exists PRE_FINAL_REPORT_TCL

define_process_corner -ext_model_index 0 $::env(CORNERS)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final_$::env(CORNERS).spef
