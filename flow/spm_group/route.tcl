source $::env(GROUP_ROOT)/flow/spm_group/padding.tcl
source $::env(GROUP_ROOT)/flow/spm_group/layers.tcl

# CLOCK PORT NET
# The tree gives its root nets a non-default rule of double spacing, the port net from clk_core to the root
# buffer among them. That net's pin lies on the M6 track next to a reserved one (floorplan.tcl: the top's
# trunk lands on it from M7), 0.032 um from the reserved track's obstruction, so every route into the pin
# broke the rule's 0.064 um spacing there: in run X the one violation that three clean-up rounds of
# detailed route could not remove. The net runs 15 um from the pin to the root buffer and keeps the
# default rule.
set clock_port_net [[ord::get_db_block] findNet clk_core]
if {$clock_port_net eq "NULL"} {
  error "net clk_core not found"
}
$clock_port_net setNonDefaultRule NULL
puts "clk_core port net on the default rule"

# ADJUSTMENT
# With the cells kept in the south rows (flow/spm_group/place.mk), M2 to M4 are 47 to 55% used, but the
# horizontal traffic round the inner corners of the macro blocks, in the halo strips that hold no rows
# and need no pin access, ran one or two tracks over the derated capacity in about 20 gcells (runs S,
# S2 and U). A region adjustment for those strips alone gave M3 and M4 a capacity of 15 million, so the
# derate of M2 to M4 is lowered everywhere instead.
set_global_routing_layer_adjustment M2-M4 0.20

# PORT BUDGETS ON GLOBAL-ROUTE PARASITICS
# The port delays count from the mean clock arrival at the registers, and the SDC that the tree stage
# wrote names the register that was nearest that mean on placement parasitics. On global-route parasitics
# that register stood 42 ps after the mean (run O: 285 ps against 243 ps), so the repair here worked to a
# wrong budget: setup looked 42 ps worse on the inputs and hold better, and sign-off then found hold
# misses on the lane registers (run N). The constraints are read again on global-route parasitics ahead of
# the flow's repair, so the reference register and the written SDC follow this layout.
if {[info commands ::flow_repair_design_helper] eq ""} {
  rename ::repair_design_helper ::flow_repair_design_helper
}
proc ::repair_design_helper {} {
  set ::clock_tree_built 1
  read_sdc $::env(GROUP_SDC)
  estimate_parasitics -global_routing
  puts "Port budgets read again on global-route parasitics"
  ::flow_repair_design_helper
}

# SETUP MARGIN
# Detailed routes came out longer than the global router's estimate on the bank select nets (run N: the
# lane request to SRAM write data paths met at global route and missed by 64 ps at sign-off), so repair
# here keeps 20 ps in hand. The tree stage repairs without it.
set ::env(SETUP_SLACK_MARGIN) 20
