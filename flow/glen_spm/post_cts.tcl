source $::env(GLEN_COMMON)/reports.tcl
source $::env(GLEN_FLOW)/loops.tcl
source $::env(GLEN_FLOW)/balance.tcl

# GROUP INSERTION
# The group pins must lead the top's registers by the group's own tree, read from its views.
set ::group_slow_insertion [group_insertion $::env(GROUP_LIB_SLOW)]
set ::group_insertion [dict create slow $::group_slow_insertion fast [group_insertion $::env(GROUP_LIB_FAST)]]

# TAP BALANCING
set_propagated_clock [all_clocks]
balance_taps 10.0
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS ON THE BUILT TREE
# The port delays count from the mean arrival at the registers, which is known only once the tree exists, and the
# SDC is read once only after the balancing, since OpenSTA can't replace a port delay that has a reference pin.
set ::clock_tree_built 1
read_sdc $::env(GLEN_FLOW_SDC)
estimate_parasitics -placement
report_clock 4_cts_tree
report_stage 4_cts_tree 10

# TIMING REPAIR
# Setup repair stops after 1,000 moves, as at placement, because the replica loop keeps it busy without gain.
repair_timing_helper -setup -max_iterations 1000
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock 4_cts
report_stage 4_cts 20
report_budgets 4_cts
