source $::env(SCRIPTS_DIR)/load.tcl
set database 5_1_grt.odb
if {![file exists $::env(RESULTS_DIR)/$database]} {
    set database 5_1_grt-failed.odb
}
load_design $database 4_cts.sdc
source $::env(GLEN_COMMON)/reports.tcl
source $::env(GLEN_FLOW)/loops.tcl
source $::env(GLEN_FLOW)/congestion.tcl
source $::env(GLEN_FLOW)/balance.tcl

# The database keeps the routing guides and the gcell usage but not the router's parasitics, so timing here
# uses placement estimates, with clock nets on M6.
set_wire_rc -clock -layer M6
estimate_parasitics -placement

# PORT BUDGETS
# The constraints are read again, so that the port delays count from a reference register picked on these
# estimates.
set ::clock_tree_built 1
read_sdc $::env(GLEN_FLOW_SDC)
estimate_parasitics -placement

set ::group_slow_insertion [group_insertion $::env(GROUP_LIB_SLOW)]
set ::group_insertion [dict create slow $::group_slow_insertion fast [group_insertion $::env(GROUP_LIB_FAST)]]
report_clock 5_1_grt
report_stage 5_1_grt 20
report_budgets 5_1_grt
report_congestion 5_1_grt
