# OUTLINE
# The height is the top's row pitch. The width follows from the utilization, counted with scan flops,
# and the margin allows for tap cells, port buffers and repair in the placed database. At 46.0% the
# feed-through buffers put the die 8 um2 over its 17,000 um2 goal, so it is taken at 46.1%.
export GROUP_UTILIZATION = 46.1
export GROUP_UTILIZATION_MARGIN = 8
export GROUP_HEIGHT = 73.728
export PRE_FLOORPLAN_TCL = $(GROUP_ROOT)/flow/spm_group/die.tcl

# MACROS AND PINS
export FOOTPRINT_TCL = $(GROUP_ROOT)/flow/spm_group/floorplan.tcl
export MACRO_ORIENTATIONS = MY R0 MY R0 MY R0 MY R0
export PIN_SIDE = south
export NORTH_PORTS = spine_out_*

# Halos of 4 um beside the macros leave no row segment inside a 7 um pin channel.
export MACRO_ROWS_HALO_X = 4
export MACRO_ROWS_HALO_Y = 2

# POWER GRID
export PDN_TCL = $(GROUP_ROOT)/flow/spm_group/pdn.tcl
# The M5 straps, a VDD and VSS pair every 2.7 um. The spine outputs on the north edge keep off them.
export GROUP_STRAP_WIDTH = 0.12
export GROUP_STRAP_SPACING = 0.072
export GROUP_STRAP_PITCH = 2.7
export GROUP_STRAP_OFFSET = 0.3
export POST_PDN_TCL = $(GROUP_ROOT)/flow/spm_group/post_pdn.tcl
# Every second rail-to-strap stack comes out under the east block's inner edge (post_pdn.tcl), where
# runs Z2 and Z5 left their last detailed-route violations (x 140 to 160 um, y 0 to 20 um).
export GROUP_THIN_STACK_REGIONS = 138 0 162 20

# ROUTING LAYERS
export FASTROUTE_TCL = $(GROUP_ROOT)/flow/spm_group/layers.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M5
export RESERVED_LAYER = M6
export RESERVED_EVERY = 4
export RESERVED_PHASE = 0
