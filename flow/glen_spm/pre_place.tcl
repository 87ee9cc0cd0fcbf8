source $::env(GLEN_FLOW)/padding.tcl
source $::env(GLEN_FLOW)/anchors.tcl
source $::env(GLEN_COMMON)/scan.tcl
source $::env(GLEN_FLOW)/trunks.tcl

# ANCHORS
# The spine stages take the top rows of the south strip under their groups, so the DMA issue lanes and the port
# queue control keep below them, side by side.
set plan [outline_plan $::env(GROUP_LEF)]
set south_strip [lindex [dict get $plan rows] 0]
set die_height [dict get $plan die_height]
clone_lane_enables
split_lane_muxes
anchor_spine_stage u_spine_west u_group0
anchor_spine_stage u_spine_east u_group3
# The two blocks keep the height they had in the 64 um strip, since the replica loop runs through them.
set block_top [expr {min($south_strip - 8.0, 56.0)}]
anchor_dma_lanes 150.012 240.0 1.08 $block_top
anchor_dma_lane_gates
anchor_queue_control 100.008 148.0 1.08 $block_top
anchor_bus_registers 20.016 75.0 [expr {$die_height - 13.8}] [expr {$die_height - 1.8}]
anchor_notch_inputs [dict get $plan notch_x]

# SPINE HOPS AND RETURN CHAINS
# The west merge is split before the north one, whose gates it finds its input by.
build_hops u_group2 u_group6 BUFx4_ASAP7_75t_L
build_crossing BUFx6f_ASAP7_75t_L
# global_connect skips dont_touch cells, so the repeaters get their supplies before they are kept from repair.
global_connect
keep_spine_nets
chain_returns u_merge_west {u_merge_north u_group2 u_group1} OR2x2_ASAP7_75t_L 18
chain_returns u_merge_north {u_group7 u_group6} OR2x2_ASAP7_75t_L 18
chain_returns u_merge_east {u_group5 u_group4 u_group3} OR2x2_ASAP7_75t_L 18

# CROSSING ROWS
# From just above the two blocks to 1 um below the spine stage's rows.
anchor_hub_merge
place_crossing [expr {$block_top + 2.0}] [expr {$south_strip - 5.0}]

# DMA READ RETURN CLIMBS
build_return_climbs {u_group0 u_group1 u_group2} BUFx4_ASAP7_75t_L
