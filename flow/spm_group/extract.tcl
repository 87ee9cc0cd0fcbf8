source $::env(SCRIPTS_DIR)/load.tcl
# The ECO rounds extract 5_route_before_eco; the hold swaps after them extract 5_route_before_swap.
set stem [expr {[info exists ::env(EXTRACT_STEM)] ? $::env(EXTRACT_STEM) : "5_route_before_eco"}]
load_design $stem.odb $stem.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$stem.spef
