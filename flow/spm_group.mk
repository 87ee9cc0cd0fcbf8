FLOW_HOME ?= /opt/orfs/flow
GROUP_BUILD ?= build/spm_group
GROUP_RTL ?= rtl
GROUP_THREADS ?= 5

GROUP_WORK = $(abspath $(GROUP_BUILD))
GROUP_RESULTS = $(GROUP_WORK)/results/asap7/spm_group/base
GROUP_REPORTS = $(GROUP_WORK)/reports/asap7/spm_group/base
GROUP_VIEWS = $(GROUP_WORK)/views
GROUP_VIEWS_NEXT = $(GROUP_WORK)/views.next
GROUP_VIEW_FILES = spm_group.lef spm_group_slow.lib spm_group_fast.lib spm_group_typical.lib \
  spm_group_slow.insertion spm_group_fast.insertion spm_group_typical.insertion
GROUP_RTL_FILES = $(abspath $(GROUP_RTL)/glen_pkg.sv $(filter-out %/glen_pkg.sv,$(wildcard $(GROUP_RTL)/spm_*.sv $(GROUP_RTL)/glen_clock_gate.sv)))

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no scan twin,
# and RVT is kept out although its buffer library is read for the input driver.
GROUP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

GROUP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/spm_group/config.mk) WORK_HOME=$(GROUP_WORK) \
  NUM_CORES=$(GROUP_THREADS) VERILOG_FILES="$(GROUP_RTL_FILES)" DONT_USE_CELLS="$(GROUP_DONT_USE)"

GROUP_SYNTH_INPUTS = $(GROUP_RTL_FILES) flow/spm_group/config.mk constraints/spm_group/spm_group.sdc
GROUP_FLOORPLAN_INPUTS = $(addprefix flow/spm_group/,floorplan.mk die.tcl floorplan.tcl layers.tcl pdn.tcl post_pdn.tcl) \
  flow/common/scan.tcl flow/common/vt.tcl flow/common/rules.tcl
GROUP_PLACE_INPUTS = $(addprefix flow/spm_group/,place.mk padding.tcl pre_place.tcl global_place.tcl post_place.tcl report_place.tcl) flow/common/reports.tcl
GROUP_CTS_INPUTS = $(addprefix flow/spm_group/,route.mk cts.tcl post_cts.tcl)
GROUP_GRT_INPUTS = $(addprefix flow/spm_group/,route.mk route.tcl report_route.tcl)

.PHONY: group-synth group-floorplan group-place group-cts group-grt group-abstract group-views group-image group-m5-map group-check group-check-cases group-clean
group-synth: $(GROUP_RESULTS)/1_synth.odb
group-floorplan: $(GROUP_RESULTS)/2_floorplan.odb
group-place: $(GROUP_RESULTS)/3_place.odb
group-cts: $(GROUP_RESULTS)/4_cts.odb
group-grt: $(GROUP_RESULTS)/5_1_grt.odb
group-abstract: $(addprefix $(GROUP_VIEWS_NEXT)/,$(GROUP_VIEW_FILES))
	@if [ ! -e $(GROUP_VIEWS)/spm_group.lef ]; then mkdir -p $(GROUP_VIEWS); cp $^ $(GROUP_VIEWS)/; fi

# STAGES
# A stage runs again when the content of its own inputs or the stage before it changed. The stamps
# are rewritten only on a change of content, because a fresh checkout gives every file a new date.
GROUP_STAMPS = $(GROUP_WORK)/stamps

.PHONY: group-stamps
$(GROUP_STAMPS)/synth.sha: group-stamps
	@scripts/stamp $@ $(GROUP_SYNTH_INPUTS)

$(GROUP_STAMPS)/floorplan.sha: group-stamps
	@scripts/stamp $@ $(GROUP_FLOORPLAN_INPUTS)

$(GROUP_STAMPS)/place.sha: group-stamps
	@scripts/stamp $@ $(GROUP_PLACE_INPUTS)

$(GROUP_STAMPS)/cts.sha: group-stamps
	@scripts/stamp $@ $(GROUP_CTS_INPUTS)

$(GROUP_STAMPS)/grt.sha: group-stamps
	@scripts/stamp $@ $(GROUP_GRT_INPUTS)

$(GROUP_RESULTS)/1_synth.odb: $(GROUP_STAMPS)/synth.sha
	$(GROUP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(GROUP_RESULTS)/2_floorplan.odb: $(GROUP_RESULTS)/1_synth.odb $(GROUP_STAMPS)/floorplan.sha
	$(GROUP_ORFS) do-floorplan

$(GROUP_RESULTS)/3_place.odb: $(GROUP_RESULTS)/2_floorplan.odb $(GROUP_STAMPS)/place.sha
	$(GROUP_ORFS) do-place

$(GROUP_RESULTS)/4_cts.odb: $(GROUP_RESULTS)/3_place.odb $(GROUP_STAMPS)/cts.sha
	$(GROUP_ORFS) do-cts

$(GROUP_RESULTS)/5_1_grt.odb: $(GROUP_RESULTS)/4_cts.odb $(GROUP_STAMPS)/grt.sha
	$(GROUP_ORFS) do-grt

# DETAILED ROUTE AND GDS
# The router stops after round GROUP_DRT_ITERATIONS (counted from 0) and writes its database. On run
# Z2's global route it had 147 violations after round 13, 38 after 25 and 4 after 40 (2 h 22 min on
# twelve threads), all four against the supply pads of rail-to-strap via stacks, while route_clean.tcl
# on the round-13 database ended its first round at 159 and ripped up 1,012 nets in its second.
# Runs U and V, on an older floorplan, stalled near 230 to 290 after round 16. route_clean.tcl then
# reroutes only the nets in the remaining violations, in rounds of its own, each written to disk.
# The flow's run target hides the tool's exit status behind tee, so the stage writes its count last.
GROUP_DRT_ITERATIONS ?= 40
GROUP_CLEAN_ROUNDS ?= 3
GROUP_CLEAN_ITERATIONS ?= 12
$(GROUP_STAMPS)/route.sha: group-stamps
	@scripts/stamp $@ flow/spm_group/route_clean.tcl flow/spm_group/reroute.tcl

$(GROUP_RESULTS)/5_route.odb: $(GROUP_RESULTS)/5_1_grt.odb $(GROUP_STAMPS)/route.sha
	$(GROUP_ORFS) DETAILED_ROUTE_END_ITERATION=$(GROUP_DRT_ITERATIONS) do-5_2_route
	rm -f $(GROUP_RESULTS)/5_2_route_clean.txt
	$(GROUP_ORFS) run RUN_SCRIPT=$(abspath flow/spm_group/route_clean.tcl) RUN_LOG_NAME_STEM=5_2_route_clean \
	  GROUP_CLEAN_ROUNDS=$(GROUP_CLEAN_ROUNDS) GROUP_CLEAN_ITERATIONS=$(GROUP_CLEAN_ITERATIONS)
	test "$$(cat $(GROUP_RESULTS)/5_2_route_clean.txt)" = "violations 0"
	$(GROUP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# ECO
# The last repairs run on the routed database with its extracted parasitics, in a flow variant of
# their own, so that the base run's routed database stays as detailed route left it.
GROUP_ECO_RESULTS = $(GROUP_WORK)/results/asap7/spm_group/eco
include flow/spm_group/eco.mk
GROUP_ECO_INPUTS = $(addprefix flow/spm_group/,eco.mk extract.tcl eco.tcl eco_edits.tcl eco_hold_swap.tcl reroute.tcl layers.tcl padding.tcl) flow/common/rules.tcl

$(GROUP_STAMPS)/eco.sha: group-stamps
	@scripts/stamp $@ $(GROUP_ECO_INPUTS)

# Each round reads the last one's routes, with parasitics extracted in a session of their own. A round
# that repaired nothing, or left nothing to repair, is the last. A round that repaired, and leaves worst
# setup or hold slack more than GROUP_ECO_WORSE_PS lower than it found them, or more slew and capacitance
# misses, is dropped, its input kept, and the ECO stops: in run Z9, round 3 rerouted the path to
# scan_out[3] from -16.0 ps to -200.3 ps (flow extraction), while the other misses stayed within a few ps.
# Both figures of a round come from its own session, whose port budgets keep the arrivals measured before
# its edits, and a session of its own reads port paths about 2 ps apart from that. The round that makes
# the edits is not judged so, since it routes them without repairs and leaves the hold that its SRAM
# clock stages cost to the next round (run Z7: hold -6.6 ps before, -23.8 ps after round 1).
# Run Z7's third round bought 10 ps of total slack and lost 1.5 ps on the worst end, so the ECO ends after
# round 2, the first round that repairs.
GROUP_ECO_ROUNDS ?= 2
GROUP_ECO_WORSE_PS ?= 3

# After the rounds, gates on the shortest paths of ends that still miss hold go back from SLVT to LVT where
# setup allows (flow/spm_group/eco_hold_swap.tcl). The flavours share one layout, so nothing is routed again.
#
# An ECO route that is down to a violation or two spends the rest of the router's 64 iterations on it, a
# minute or two each (run Z8's fourth round). The clean-up rounds take over sooner.
GROUP_ECO_DRT_ITERATIONS ?= 30
$(GROUP_ECO_RESULTS)/5_route.odb: $(GROUP_RESULTS)/5_route.odb $(GROUP_STAMPS)/eco.sha
	mkdir -p $(GROUP_ECO_RESULTS)
	rm -f $@ $(GROUP_ECO_RESULTS)/5_4_eco.txt
	cp $(GROUP_RESULTS)/5_route.odb $(GROUP_ECO_RESULTS)/5_route_before_eco.odb
	cp $(GROUP_RESULTS)/5_route.sdc $(GROUP_ECO_RESULTS)/5_route_before_eco.sdc
	cp $(GROUP_RESULTS)/5_route.sdc $(GROUP_ECO_RESULTS)/5_route.sdc
	for round in $$(seq 1 $(GROUP_ECO_ROUNDS)); do \
	  if [ $$round -gt 1 ]; then mv $@ $(GROUP_ECO_RESULTS)/5_route_before_eco.odb || exit 1; fi; \
	  rm -f $(GROUP_ECO_RESULTS)/5_route_before_eco.spef $(GROUP_ECO_RESULTS)/5_4_eco.txt; \
	  $(GROUP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/spm_group/extract.tcl) RUN_LOG_NAME_STEM=5_4_extract_$$round; \
	  test -s $(GROUP_ECO_RESULTS)/5_route_before_eco.spef || exit 1; \
	  $(GROUP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/spm_group/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco_$$round \
	    DETAILED_ROUTE_END_ITERATION=$(GROUP_ECO_DRT_ITERATIONS) GROUP_CLEAN_ROUNDS=$(GROUP_CLEAN_ROUNDS) GROUP_CLEAN_ITERATIONS=$(GROUP_CLEAN_ITERATIONS); \
	  test -s $@ && test -s $(GROUP_ECO_RESULTS)/5_4_eco.txt || exit 1; \
	  echo "ECO round $$round: $$(cat $(GROUP_ECO_RESULTS)/5_4_eco.txt)"; \
	  scripts/eco_round_judge $(GROUP_ECO_RESULTS)/5_4_eco.txt $(GROUP_ECO_WORSE_PS); judged=$$?; \
	  if [ $$judged -eq 2 ]; then echo "ECO round $$round: no before and after figures"; exit 1; fi; \
	  if [ $$judged -ne 0 ]; then \
	    echo "ECO round $$round made timing or slew worse: dropped, round $$((round - 1)) kept"; \
	    mv $(GROUP_ECO_RESULTS)/5_route_before_eco.odb $@ || exit 1; \
	    rm -f $(GROUP_ECO_RESULTS)/5_route.spef; \
	    break; \
	  fi; \
	  grep -q "repaired 1 left 1" $(GROUP_ECO_RESULTS)/5_4_eco.txt || break; \
	done
	mv $@ $(GROUP_ECO_RESULTS)/5_route_before_swap.odb
	cp $(GROUP_ECO_RESULTS)/5_route.sdc $(GROUP_ECO_RESULTS)/5_route_before_swap.sdc
	rm -f $(GROUP_ECO_RESULTS)/5_route.spef $(GROUP_ECO_RESULTS)/5_route_before_swap.spef $(GROUP_ECO_RESULTS)/5_5_hold_swap.txt
	$(GROUP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/spm_group/extract.tcl) RUN_LOG_NAME_STEM=5_5_extract \
	  EXTRACT_STEM=5_route_before_swap
	test -s $(GROUP_ECO_RESULTS)/5_route_before_swap.spef
	$(GROUP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/spm_group/eco_hold_swap.tcl) RUN_LOG_NAME_STEM=5_5_hold_swap
	test -s $@ && test -s $(GROUP_ECO_RESULTS)/5_5_hold_swap.txt
	echo "Hold swaps: $$(cat $(GROUP_ECO_RESULTS)/5_5_hold_swap.txt)"

$(GROUP_ECO_RESULTS)/6_final.gds: $(GROUP_ECO_RESULTS)/5_route.odb
	$(GROUP_ORFS) FLOW_VARIANT=eco do-finish do-gds

.PHONY: group-route group-eco group-final
group-route: $(GROUP_RESULTS)/5_route.odb
group-eco: $(GROUP_ECO_RESULTS)/5_route.odb
group-final: $(GROUP_ECO_RESULTS)/6_final.gds

# ABSTRACT
# One openroad session a corner, because with several loaded every view gets the slow clock to output.
# New views go to views.next. The top's runs read views, so views.next is moved over only by
# group-views, once the signoff report names the database the views came from. A build that has
# no views yet, such as a fresh checkout, takes the first ones at once for the top's early run.
GROUP_ABSTRACT_STAGE ?= 6_final
GROUP_ABSTRACT_DB = $(if $(filter 6_final,$(GROUP_ABSTRACT_STAGE)),$(GROUP_ECO_RESULTS),$(GROUP_RESULTS))/$(GROUP_ABSTRACT_STAGE).odb
GROUP_ABSTRACT_SPEF = $(if $(filter 6_final,$(GROUP_ABSTRACT_STAGE)),$(GROUP_ECO_RESULTS)/6_final.spef)
GROUP_SIGNOFF_REPORT = build/signoff/spm_group.full/report.json

# The flow's run target hides the tool's exit status behind tee, so every view is tested for content.
$(GROUP_VIEWS_NEXT)/spm_group_%.lib: $(GROUP_ABSTRACT_DB) flow/spm_group/abstract.tcl constraints/spm_group/spm_group.sdc
	mkdir -p $(GROUP_VIEWS_NEXT)
	rm -f $@
	$(GROUP_ORFS) run RUN_SCRIPT=$(abspath flow/spm_group/abstract.tcl) RUN_LOG_NAME_STEM=abstract_$* \
	  GROUP_CORNER=$* GROUP_DB=$(GROUP_ABSTRACT_DB) GROUP_SPEF=$(GROUP_ABSTRACT_SPEF) GROUP_VIEWS=$(GROUP_VIEWS_NEXT)
	test -s $@

$(GROUP_VIEWS_NEXT)/spm_group_%.insertion: $(GROUP_VIEWS_NEXT)/spm_group_%.lib
	test -s $@

$(GROUP_VIEWS_NEXT)/spm_group.lef: $(GROUP_VIEWS_NEXT)/spm_group_slow.lib
	test -s $@

group-views: $(addprefix $(GROUP_VIEWS_NEXT)/,$(GROUP_VIEW_FILES))
	@grep -q "$$(sha256sum < $(GROUP_ABSTRACT_DB) | cut -d' ' -f1)" $(GROUP_SIGNOFF_REPORT) || \
	  { echo "$(GROUP_ABSTRACT_DB) has no signoff run in $(GROUP_SIGNOFF_REPORT), views stay in $(GROUP_VIEWS_NEXT)"; exit 1; }
	mkdir -p $(GROUP_VIEWS)
	for view in $(GROUP_VIEW_FILES); do mv $(GROUP_VIEWS_NEXT)/$$view $(GROUP_VIEWS)/$$view || exit 1; done

# LAYOUT PICTURE
GROUP_IMAGE_STAGE ?= 5_1_grt

$(GROUP_WORK)/spm_group_$(GROUP_IMAGE_STAGE).png: $(GROUP_RESULTS)/$(GROUP_IMAGE_STAGE).odb flow/spm_group/image.tcl flow/common/layout_image.py
	GROUP_ROOT=$(CURDIR) GROUP_DB=$< GROUP_SHAPES=$(@:.png=.shapes) GROUP_CONGESTION=$(GROUP_REPORTS)/congestion.rpt \
	  openroad -no_init -exit flow/spm_group/image.tcl
	klayout -zz -rd shapes=$(@:.png=.shapes) -rd image=$@ -rd width=1800 -rd height=560 -r flow/common/layout_image.py

group-image: $(GROUP_WORK)/spm_group_$(GROUP_IMAGE_STAGE).png

# M5 USE AT GLOBAL ROUTE
# Each gcell's use of M5 over its capacity, with the macros outlined (runs/spm_group/m5_use_grt.png).
$(GROUP_WORK)/spm_group_m5_use.png: $(GROUP_RESULTS)/5_1_grt.odb flow/spm_group/m5_map.tcl scripts/gcell_map.py
	MAP_DB=$< MAP_LAYER=M5 MAP_CSV=$(@:.png=.csv) openroad -no_init -no_splash -exit flow/spm_group/m5_map.tcl
	python3 scripts/gcell_map.py $(@:.png=.csv) $@

group-m5-map: $(GROUP_WORK)/spm_group_m5_use.png

# CHECK
GROUP_CHECK_STAGE ?= 3_place
GROUP_SETTINGS = $(addprefix flow/spm_group/,floorplan.mk place.mk)

group-check: $(GROUP_RESULTS)/$(GROUP_CHECK_STAGE).odb
	CHECK_DB=$< CHECK_SETTINGS="$(GROUP_SETTINGS)" openroad -no_init -exit scripts/check_floorplan.tcl

# The same database against settings with one macro turned, or with the north pins planned for other
# ports, must fail, and for that reason.
# The ECO's round judgement on hand-written round figures: drop_* must be dropped, keep_* kept, and
# unread_* (a missing or short line) must stop the loop.
.PHONY: eco-judge-cases
eco-judge-cases:
	@for case in tests/cases/eco_round/*.txt; do \
	  name=$$(basename $$case .txt); \
	  case $$name in drop_*) want=1 ;; keep_*) want=0 ;; unread_*) want=2 ;; *) echo "$$case: no expected result"; exit 1 ;; esac; \
	  scripts/eco_round_judge $$case $(GROUP_ECO_WORSE_PS) 2>/dev/null; got=$$?; \
	  if [ $$got -ne $$want ]; then echo "FAIL $$name: judged $$got, expected $$want"; exit 1; fi; \
	  echo "pass $$name: judged $$got"; \
	done

group-check-cases: $(GROUP_RESULTS)/$(GROUP_CHECK_STAGE).odb
	CHECK_DB=$< CHECK_SETTINGS="$(GROUP_SETTINGS) tests/cases/spm_group_macro_turned.mk" \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(GROUP_WORK)/check_macro_turned.log 2>&1; \
	  status=$$?; cat $(GROUP_WORK)/check_macro_turned.log; \
	  test $$status -ne 0 && grep -q "^FAIL macro .* is MY, planned R0" $(GROUP_WORK)/check_macro_turned.log
	CHECK_DB=$< CHECK_SETTINGS="$(GROUP_SETTINGS) tests/cases/spm_group_pins_swapped.mk" \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(GROUP_WORK)/check_pins_swapped.log 2>&1; \
	  status=$$?; cat $(GROUP_WORK)/check_pins_swapped.log; \
	  test $$status -ne 0 && grep -q "^FAIL port rsp_rdata.* is on the south, planned north" $(GROUP_WORK)/check_pins_swapped.log

group-clean:
	rm -rf $(GROUP_WORK)/results $(GROUP_WORK)/logs $(GROUP_WORK)/reports $(GROUP_WORK)/objects $(GROUP_VIEWS_NEXT)
