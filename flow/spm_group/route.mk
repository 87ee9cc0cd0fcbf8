# CLOCK TREE
# Timing repair waits for POST_CTS_TCL, which first reads the port budgets against the built tree.
export PRE_CTS_TCL = $(GROUP_ROOT)/flow/spm_group/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(GROUP_ROOT)/flow/spm_group/post_cts.tcl

# A useful-skew clock buffer stays only where its registers end at most this far after the mean
# register arrival at every corner of the placement estimate: 15 ps inside the sign-off's port skew
# limit of 46.9 ps, for what routing adds to the tree.
export GROUP_USEFUL_SKEW_PS = 32

# Hold inside a block reads a few ps worse in flat timing than alone, so 5 ps is kept in hand.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(GROUP_ROOT)/flow/spm_group/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(GROUP_ROOT)/flow/spm_group/report_route.tcl

# REPORTS
export SKIP_REPORT_METRICS = 1
