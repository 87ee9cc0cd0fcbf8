GLEN_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
GLEN_ROOT := $(abspath $(GLEN_FLOW)/../..)
GLEN_COMMON := $(GLEN_ROOT)/flow/common
export GLEN_FLOW GLEN_COMMON

export PLATFORM = asap7
export DESIGN_NAME = glen_spm
export DESIGN_NICKNAME = glen_spm

# BANK GROUP ABSTRACT
GROUP_VIEWS ?= $(GLEN_ROOT)/build/spm_group/views
export GROUP_LEF ?= $(GROUP_VIEWS)/spm_group.lef
export GROUP_LIB_SLOW ?= $(GROUP_VIEWS)/spm_group_slow.lib
export GROUP_LIB_FAST ?= $(GROUP_VIEWS)/spm_group_fast.lib
export ADDITIONAL_LEFS = $(GROUP_LEF)
export ADDITIONAL_LIBS = $(GROUP_LIB_SLOW)

# SYNTHESIS
# The group's own RTL stays out, so its ports come from its Liberty. The bank arbiter is the replica's too.
GROUP_RTL = $(filter-out %/spm_bank_arbiter.sv,$(wildcard $(GLEN_ROOT)/rtl/spm_*.sv))
export VERILOG_FILES = $(filter-out $(GROUP_RTL),$(sort $(wildcard $(GLEN_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(GLEN_ROOT)/constraints/glen_spm/glen_spm.sdc
export GLEN_FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 938
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# TIMING CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(GROUP_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz $(GROUP_LIB_FAST)

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(GLEN_FLOW)/swap.tcl
export DIE_AREA = $(shell tclsh $(GLEN_FLOW)/outline.tcl $(GROUP_LEF) polygon)
export CORE_AREA = $(shell tclsh $(GLEN_FLOW)/outline.tcl $(GROUP_LEF) core)
export FOOTPRINT_TCL = $(GLEN_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(GLEN_FLOW)/groups.tcl
export PDN_TCL = $(GLEN_FLOW)/pdn.tcl
export POST_PDN_TCL = $(GLEN_FLOW)/group_vias.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
# RUDY spreads each spine net over the whole die and asks for inflation that no placement can meet, so
# routability is judged at global route instead.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(GLEN_FLOW)/pre_place.tcl
export POST_GLOBAL_PLACE_TCL = $(GLEN_FLOW)/post_place.tcl
export PRE_DETAIL_PLACE_TCL = $(GLEN_FLOW)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(GLEN_FLOW)/report_place.tcl

# SCAN CHAINS
# Chains are stitched after global placement, with the group chains' lengths counted from the group's database.
export SCAN_CHAIN_LIMIT = 1000
export GROUP_CHAIN_FILE ?= $(WORK_HOME)/group_chains.txt

# TIMING REPAIR
# Once the tree is built, repair clones no cell, since a clone of a clock gate would sit outside the balanced
# tree. A dont_touch on the gates alone would stop the buffering of scan_en.
export SKIP_GATE_CLONING = 1

# CLOCK TREE
export PRE_CTS_TCL = $(GLEN_FLOW)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(GLEN_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# GLOBAL ROUTE
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6
export FASTROUTE_TCL = $(GLEN_FLOW)/layers.tcl
export PRE_GLOBAL_ROUTE_TCL = $(GLEN_FLOW)/route.tcl
# Five congestion rounds left 10 gcells one track over capacity in run J15, and on J15's netlist the route
# cleared them in its seventh round (9 min against 4.5), so the rounds are 15. A route that still overflows
# stops the stage. post_grt.tcl rereads the port budgets and repairs on the routed estimates, so the flow's own
# repair here stays off.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -verbose
export SKIP_INCREMENTAL_REPAIR = 1
# The kit has no diode cell, so antenna repair adds nothing (GRT-0246). Antennas are checked after detailed
# route and at sign-off.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(GLEN_FLOW)/post_grt.tcl
export SKIP_REPORT_METRICS = 1

# DETAILED ROUTE AND FINAL
# The kit ships no layout of the SRAM macro, so its cell stays empty in the group's GDS as in the group's own merge.
GROUP_GDS ?= $(GLEN_ROOT)/build/spm_group/results/asap7/spm_group/eco/6_final.gds
export ADDITIONAL_GDS = $(GROUP_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
export PRE_FINAL_REPORT_TCL = $(GLEN_FLOW)/final.tcl
export POST_FINAL_REPORT_TCL = $(GLEN_FLOW)/final_report.tcl
# The kit has no diode cell, so antenna repair after the route adds nothing, but each of its rounds reruns the
# detailed route while violations are left.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# STAGE INPUTS
GLEN_RESULTS = $(WORK_HOME)/results/asap7/glen_spm/base
$(GLEN_RESULTS)/2_1_floorplan.odb: $(GLEN_FLOW)/outline.tcl $(GLEN_FLOW)/swap.tcl $(GLEN_COMMON)/scan.tcl \
	$(GLEN_FLOW)/layers.tcl
$(GLEN_RESULTS)/2_2_floorplan_macro.odb: $(GLEN_FLOW)/outline.tcl
$(GLEN_RESULTS)/2_4_floorplan_pdn.odb: $(GLEN_FLOW)/group_vias.tcl $(GLEN_COMMON)/rules.tcl
$(GLEN_RESULTS)/3_3_place_gp.odb: $(GLEN_FLOW)/padding.tcl $(GLEN_FLOW)/pre_place.tcl $(GLEN_FLOW)/anchors.tcl $(GLEN_FLOW)/trunks.tcl \
	$(GLEN_FLOW)/post_place.tcl $(GLEN_FLOW)/chains.tcl $(GROUP_CHAIN_FILE)
$(GLEN_RESULTS)/3_5_place_dp.odb: $(GLEN_FLOW)/report_place.tcl $(GLEN_FLOW)/loops.tcl
$(GLEN_RESULTS)/4_1_cts.odb: $(GLEN_FLOW)/cts.tcl $(GLEN_FLOW)/post_cts.tcl $(GLEN_FLOW)/balance.tcl
$(GLEN_RESULTS)/5_1_grt.odb: $(GLEN_FLOW)/route.tcl $(GLEN_FLOW)/layers.tcl $(GLEN_FLOW)/post_grt.tcl
