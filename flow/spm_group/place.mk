# GLOBAL PLACEMENT
# The placer's routability rounds are off. Its estimate (RUDY) saw 9% of its tiles overflowed where the
# global router found none (runs N and O), each round spread the cells further, and the outcome swung
# with small changes: run O placed the same netlist with 24% more wire than run N and lost 50 ps at
# the tree. Without the rounds, the overflow stops falling at about 0.13 (the port buffers and lane
# registers by their pins, which global_place.tcl moves onto the pins anyway), so the placer stops at
# 0.15. Chasing the stock 0.10, it raised its density penalty without end and diverged (GPL-0305).
# At a density of 0.62 the south rows held 50 to 63% and global route overflowed 42 gcells at the
# inner corners of the macro blocks (run S), and 0.50 halved that. At 0.50 the banks' write data
# selects, which gather sixteen lanes' bits from the whole south edge, still stood together in the
# middle of the south rows at up to 19 signal pins a square um, and detailed route of runs U and V
# kept its last 200 to 300 violations there. At 0.40 the worst 5 um square holds 396 pins instead
# of 471, and global route reads -27.1 ps against -32.0 (run W).
export GPL_ROUTABILITY_DRIVEN = 0
# Detailed route stalled in the south rows under a macro block's inner edge (runs X and Y under the
# west one). A partial blockage of 65% there during global placement (pre_place.tcl) takes the west one
# from about 1,220 to 650 to 840 signal pins in 10 um squares (run Z2), and its violations moved to
# the east one. With the density lowered to 0.36 as well (run Z), or with the east one capped too
# (run Z3), global route's wire came out 5 and 10% over run X's, against 4% in run Z2, and it kept 25
# and 55 gcells of overflow, so the west one was capped alone, at a density of 0.40. Runs Z2 and Z5 then
# left their last detailed-route violations in the east one's bottom rows (x 140 to 160 um, y 0 to 20 um),
# so the cap now also covers x 138 to 162 um, y 0 to 15 um: about a third of run Z3's east region.
export PLACE_DENSITY = 0.40
export GROUP_MOUTH_REGIONS = 65 0 100 29 138 0 162 15
export GROUP_MOUTH_DENSITY = 65
export GLOBAL_PLACEMENT_ARGS = -overflow 0.15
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
