source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_before_eco.odb 5_route_before_eco.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_before_eco.spef
