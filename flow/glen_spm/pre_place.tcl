source $::env(GLEN_FLOW)/padding.tcl
source $::env(GLEN_FLOW)/anchors.tcl
source $::env(GLEN_COMMON)/scan.tcl
source $::env(GLEN_FLOW)/trunks.tcl

# ANCHORS
# The spine stages take the top rows of the south strip under their groups, so the DMA issue lanes and the port
# queue control keep below them, side by side.
set south_strip [lindex [dict get [outline_plan $::env(GROUP_LEF)] rows] 0]
anchor_spine_stage u_spine_west u_group0
anchor_spine_stage u_spine_east u_group3
anchor_dma_lanes 150.012 240.0 1.08 [expr {$south_strip - 8.0}]
anchor_queue_control 100.008 148.0 1.08 [expr {$south_strip - 8.0}]
anchor_bus_registers 20.016 75.0 598.0 610.0

# TRUNKS AND RETURN CHAINS
# The west merge is split before the north one, whose gates it finds its input by.
build_trunks u_spine_west {u_group0 u_group1 u_group2 u_group6 u_group7} BUFx4_ASAP7_75t_L
build_trunks u_spine_east {u_group3 u_group4 u_group5} BUFx4_ASAP7_75t_L
chain_returns u_merge_west {u_merge_north u_group2 u_group1} OR2x2_ASAP7_75t_L 18
chain_returns u_merge_north {u_group7 u_group6} OR2x2_ASAP7_75t_L 18
chain_returns u_merge_east {u_group5 u_group4 u_group3} OR2x2_ASAP7_75t_L 18
