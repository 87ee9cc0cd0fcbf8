source $::env(GLEN_FLOW)/padding.tcl
source $::env(GLEN_FLOW)/anchors.tcl

# ANCHORS
# The spine stages take the top rows of the south strip under their groups, so the DMA issue lanes and the port
# queue control keep below them, side by side.
set south_strip [lindex [dict get [outline_plan $::env(GROUP_LEF)] rows] 0]
anchor_spine_stage u_spine_west u_group0
anchor_spine_stage u_spine_east u_group3
anchor_dma_lanes 150.012 240.0 1.08 [expr {$south_strip - 8.0}]
anchor_queue_control 100.008 148.0 1.08 [expr {$south_strip - 8.0}]
