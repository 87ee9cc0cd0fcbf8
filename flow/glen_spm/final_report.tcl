source $::env(GLEN_COMMON)/reports.tcl
source $::env(GLEN_FLOW)/loops.tcl
source $::env(GLEN_FLOW)/balance.tcl

# PARASITICS BY CORNER
# The stock report reads the SPEF into the first corner only, which leaves fast-corner hold a few ps off.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# PORT BUDGETS
# The constraints are read again, so that the port delays count from a reference register picked on the
# extracted parasitics.
set ::clock_tree_built 1
read_sdc $::env(GLEN_FLOW_SDC)

set ::group_slow_insertion [group_insertion $::env(GROUP_LIB_SLOW)]
set ::group_insertion [dict create slow $::group_slow_insertion fast [group_insertion $::env(GROUP_LIB_FAST)]]
report_clock 6_final
report_stage 6_final 20
report_budgets 6_final
