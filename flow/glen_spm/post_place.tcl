source $::env(GLEN_FLOW)/anchors.tcl

release_dma_lanes
release_spine_stages
release_queue_control
source $::env(GLEN_FLOW)/chains.tcl
