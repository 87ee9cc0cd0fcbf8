source $::env(GLEN_FLOW)/anchors.tcl

release_dma_lanes
release_spine_stages
release_queue_control
release_bus_registers
release_notch_inputs
release_hops
release_crossing
release_chains
release_climbs
source $::env(GLEN_FLOW)/chains.tcl
