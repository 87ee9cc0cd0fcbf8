source $::env(SCRIPTS_DIR)/load.tcl
source $::env(GLEN_FLOW)/../spm_group/reroute.tcl
load_design 5_2_route.odb 5_1_grt.sdc

# CLEAN-UP ROUNDS
# The rounds are the group's (clean_up in flow/spm_group/reroute.tcl), since the top's grid has the same
# rail-to-strap via stacks from M2 to M5. Violations or unrouted nets left after the last round stop the stage.
set rounds $::env(TOP_CLEAN_ROUNDS)
set count [clean_up $::env(REPORTS_DIR)/5_route_drc.rpt $rounds $::env(TOP_CLEAN_ITERATIONS) \
  $::env(RESULTS_DIR)/5_2_route.odb $::env(REPORTS_DIR)/5_2_route_clean]
set routed [design_is_routed]
set file [open $::env(RESULTS_DIR)/5_2_route_clean.txt w]
puts $file "violations [expr {$routed ? $count : "unrouted"}]"
close $file
if {$count > 0 || !$routed} {
  error "Detailed route left $count violations or unrouted nets after $rounds clean-up rounds"
}
