# GLOBAL PLACEMENT
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_TCL = $(GROUP_ROOT)/flow/spm_group/pre_place.tcl
export PADDED_MIN_PINS = 5
export PADDED_SITES = 1

# SCAN CHAINS AND PORT BUFFERS
export POST_GLOBAL_PLACE_TCL = $(GROUP_ROOT)/flow/spm_group/global_place.tcl
export SCAN_CHAINS = 4
export SCAN_CHAIN_LIMIT = 1000

# The spine outputs' buffers drive about 74 um of wire to the north edge. A BUFx8 gained 33 ps on the
# feed-through over a BUFx4 at global route (run L). They stand in rows that end this far
# under the macros, outside the macros' 2 um halo.
export GROUP_FEED_BUFFER = BUFx8_ASAP7_75t_L
export GROUP_FEED_CLEARANCE = 2.16

# REPAIR
# Repair aims 35% below the library's transition limits, which more than halved the setup TNS at
# global route. The nets from input buffers to distant lane registers still have slow edges.
export SLEW_MARGIN = 35

# DETAILED PLACEMENT
export PRE_DETAIL_PLACE_TCL = $(GROUP_ROOT)/flow/spm_group/padding.tcl
export POST_DETAIL_PLACE_TCL = $(GROUP_ROOT)/flow/spm_group/post_place.tcl
