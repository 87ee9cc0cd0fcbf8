# DETAILED ROUTE, CLEAN-UP ROUNDS
# Detailed route stops after GROUP_DRT_ITERATIONS rounds (flow/spm_group.mk) and writes its database
# with what violations remain. The clean-up rounds (clean_up in flow/spm_group/reroute.tcl) reroute
# the nets in them. Violations left after the last round stop the stage.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(GROUP_ROOT)/flow/spm_group/reroute.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set rounds $::env(GROUP_CLEAN_ROUNDS)
set iterations $::env(GROUP_CLEAN_ITERATIONS)
set report $::env(REPORTS_DIR)/5_route_drc.rpt

set count [clean_up $report $rounds $iterations $::env(RESULTS_DIR)/5_2_route.odb $::env(REPORTS_DIR)/5_2_route_clean]
set routed [design_is_routed]
set file [open $::env(RESULTS_DIR)/5_2_route_clean.txt w]
puts $file "violations [expr {$routed ? $count : "unrouted"}]"
close $file
if {$count > 0 || !$routed} {
  error "Detailed route left $count violations or unrouted nets after $rounds clean-up rounds"
}
