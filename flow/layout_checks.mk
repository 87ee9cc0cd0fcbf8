FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
LAYOUT_BUILD ?= build/layout_checks
LAYOUT_PLATFORM = $(FLOW_HOME)/platforms/asap7
LAYOUT_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# DATABASES
# The group is judged on a copy of its final database, so a rerun of the group flow cannot change it
# halfway through a check. The copy follows the final database whenever that is newer.
LAYOUT_GROUP_SOURCE ?= build/spm_group/results/asap7/spm_group/eco/6_final.odb
LAYOUT_GROUP_DB = $(LAYOUT_BUILD)/group/6_final.odb
LAYOUT_TOP_DB ?= build/glen_spm/results/asap7/glen_spm/eco/6_final.odb
LAYOUT_GROUPS = u_group0 u_group1 u_group2 u_group3 u_group4 u_group5 u_group6 u_group7

$(LAYOUT_GROUP_DB): $(LAYOUT_GROUP_SOURCE)
	mkdir -p $(@D)
	cp $(LAYOUT_GROUP_SOURCE) $@

.PHONY: layout-group-copy
layout-group-copy:
	mkdir -p $(dir $(LAYOUT_GROUP_DB))
	cp $(LAYOUT_GROUP_SOURCE) $(LAYOUT_GROUP_DB)

.PHONY: slvt-share-group slvt-share partition-outline-group partition-outline rule-report-group rule-report-top \
  ir-sum flat-timing layout-group-checks layout-top-checks layout-cases

# SLVT SHARE
SLVT_LIMIT = 25

slvt-share-group: $(LAYOUT_GROUP_DB)
	SLVT_GROUP_DB=$< SLVT_LIMIT=$(SLVT_LIMIT) $(LAYOUT_OPENROAD) scripts/slvt_share.tcl

slvt-share: $(LAYOUT_GROUP_DB)
	SLVT_GROUP_DB=$< SLVT_TOP_DB=$(LAYOUT_TOP_DB) SLVT_LIMIT=$(SLVT_LIMIT) $(LAYOUT_OPENROAD) scripts/slvt_share.tcl

# UTILIZATION AND CHANNELS
# The group outline is sized at 46% and carries 8 points for taps, port buffers and repair.
OUTLINE_SETTINGS = UTILIZATION_TARGET=46 UTILIZATION_MARGIN=8 CHANNEL_LIMIT=12 GROUP_INSTANCES="$(LAYOUT_GROUPS)"

partition-outline-group: $(LAYOUT_GROUP_DB)
	OUTLINE_GROUP_DB=$< $(OUTLINE_SETTINGS) $(LAYOUT_OPENROAD) scripts/partition_outline.tcl

partition-outline: $(LAYOUT_GROUP_DB)
	OUTLINE_GROUP_DB=$< OUTLINE_TOP_DB=$(LAYOUT_TOP_DB) $(OUTLINE_SETTINGS) $(LAYOUT_OPENROAD) scripts/partition_outline.tcl

# RULE REPORT
RULE_SETTINGS = PIN_ACCESS_UM=1.0 PADDED_MIN_PINS=5 PADDED_SITES=1 HARDENED_BLOCKS=spm_group

rule-report-group: $(LAYOUT_GROUP_DB)
	RULE_DB=$< TRUNK_LAYERS="M5 M6" CLOCK_PORTS=clk_core RESERVED_TRACKS="M6 4 0" $(RULE_SETTINGS) \
	  $(LAYOUT_OPENROAD) scripts/rule_report.tcl

# At the top the group's own M6 tracks are reserved over each copy, read from the group's database.
rule-report-top: $(LAYOUT_GROUP_DB)
	RULE_DB=$(LAYOUT_TOP_DB) TRUNK_LAYERS="M6 M7" CLOCK_PORTS="clk_core hclk" RESERVED_TRACKS="M7 4 0" \
	  RESERVED_BLOCK_DB=$< RESERVED_BLOCK_TRACKS="M6 4 0" $(RULE_SETTINGS) $(LAYOUT_OPENROAD) scripts/rule_report.tcl

# IR SUM
# Reads the reports of each level's last sign-off run.
IR_TOP_RUN ?= build/signoff/glen_spm.full
IR_GROUP_RUN ?= build/signoff/spm_group.full

ir-sum:
	$(PYTHON_EXE) scripts/ir_sum.py --top-run $(IR_TOP_RUN) --group-run $(IR_GROUP_RUN) --limit 3.0

# FEED POINTS
# Both levels' IR runs are fed at the points that signoff/spm_group_feed.toml and signoff/glen_spm_feed.toml
# give, which feed-points writes from the top's grid. The grid is complete in the top's floorplan database.
FEED = $(LAYOUT_BUILD)/feed
FEED_FILES = signoff/spm_group_feed.toml signoff/glen_spm_feed.toml
FEED_SETTINGS = BUMP_PITCH=50 PAD_SIZE=16
FEED_TOP_DB ?= build/glen_spm/results/asap7/glen_spm/base/2_floorplan.odb

.PHONY: feed-points feed-current feed-check-group feed-check-top
feed-points: $(FEED_TOP_DB)
	FEED_TOP_DB=$< FEED_GROUP_OUT=$(word 1,$(FEED_FILES)) FEED_TOP_OUT=$(word 2,$(FEED_FILES)) $(FEED_SETTINGS) \
	  $(LAYOUT_OPENROAD) scripts/feed_points.tcl

# The committed points must be the ones that the grid gives now, comments aside.
feed-current: $(FEED_TOP_DB)
	mkdir -p $(FEED)
	FEED_TOP_DB=$< FEED_GROUP_OUT=$(FEED)/spm_group_feed.toml FEED_TOP_OUT=$(FEED)/glen_spm_feed.toml $(FEED_SETTINGS) \
	  $(LAYOUT_OPENROAD) scripts/feed_points.tcl > $(FEED)/feed_points.log 2>&1 || (tail -20 $(FEED)/feed_points.log; exit 1)
	status=0; \
	for file in $(FEED_FILES); do \
	  if diff -q <(grep -v '^#' $$file) <(grep -v '^#' $(FEED)/$$(basename $$file)) > /dev/null; then \
	    echo "PASS $$file: the points of $(notdir $<)"; \
	  else echo "FAIL $$file differs from the points of $<: run make feed-points"; status=1; fi; done; \
	exit $$status

feed-check-group: $(LAYOUT_GROUP_DB)
	FEED_DB=$< FEED_FILE=$(word 1,$(FEED_FILES)) $(LAYOUT_OPENROAD) scripts/feed_check.tcl

FEED_CHECK_TOP_DB ?= $(LAYOUT_TOP_DB)
feed-check-top: $(FEED_CHECK_TOP_DB)
	FEED_DB=$< FEED_FILE=$(word 2,$(FEED_FILES)) $(LAYOUT_OPENROAD) scripts/feed_check.tcl

# FLAT TIMING
# The top is read from FLAT_TOP_DB, routed or not. An unrouted top gets placement parasitics, and the
# result is then a trial only. Views and reports go in a folder named after the top's stage.
FLAT_TOP_DB ?= $(LAYOUT_TOP_DB)
FLAT = $(LAYOUT_BUILD)/flat
FLAT_RUN = $(FLAT)/$(basename $(notdir $(FLAT_TOP_DB)))
FLAT_CORNER_LIBS = $(sort $(wildcard $(LAYOUT_PLATFORM)/lib/NLDM/asap7sc7p5t_*_LVT_$(1)_nldm_2*.lib* \
  $(LAYOUT_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SLVT_$(1)_nldm_2*.lib*)) \
  $(LAYOUT_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz $(LAYOUT_PLATFORM)/lib/NLDM/fakeram_256x64.lib
FLAT_VIEWS = VIEW_LIBS="$(call FLAT_CORNER_LIBS,SS)" RCX_RULES=$(LAYOUT_PLATFORM)/rcx_patterns.rules \
  SET_RC=$(LAYOUT_PLATFORM)/setRC.tcl

$(FLAT)/group/spm_group.v: $(LAYOUT_GROUP_DB) scripts/flat_views.tcl
	mkdir -p $(@D)
	VIEW_DB=$< VIEW_NETLIST=$@ VIEW_SPEF=$(@D)/spm_group.spef $(FLAT_VIEWS) \
	  $(LAYOUT_OPENROAD) scripts/flat_views.tcl > $(@D)/views.log 2>&1 || (tail -20 $(@D)/views.log; exit 1)

$(FLAT_RUN)/glen_spm.v: $(FLAT_TOP_DB) scripts/flat_views.tcl
	mkdir -p $(@D)
	VIEW_DB=$< VIEW_NETLIST=$@ VIEW_SPEF=$(@D)/glen_spm.spef $(FLAT_VIEWS) \
	  $(LAYOUT_OPENROAD) scripts/flat_views.tcl > $(@D)/views.log 2>&1 || (tail -20 $(@D)/views.log; exit 1)

FLAT_SETTINGS = FLAT_TOP=glen_spm FLAT_GROUP_INSTANCES="$(LAYOUT_GROUPS)" FLAT_CLOCK=clk_core \
  FLAT_MACRO_CLOCK_PINS="fakeram_256x64 clk" FLAT_TOP_NETLIST=$(FLAT_RUN)/glen_spm.v FLAT_TOP_SPEF=$(FLAT_RUN)/glen_spm.spef \
  FLAT_GROUP_NETLIST=$(FLAT)/group/spm_group.v FLAT_GROUP_SPEF=$(FLAT)/group/spm_group.spef

# flat-timing-MODE-CORNER, one sta session each
# Skew is judged in the functional mode only. With scan_en held high, OpenSTA takes the kit ICG's conditional
# GCLK arc, which has no rising edge, so registers behind a clock gate show no clock arrival in shift mode.
flat-timing-%: $(FLAT_RUN)/glen_spm.v $(FLAT)/group/spm_group.v
	FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) FLAT_REPORTS=$(FLAT_RUN)/$* \
	  FLAT_SKEW_LIMIT=$(if $(filter func-%,$*),100) \
	  FLAT_SDC=constraints/glen_spm/$(word 1,$(subst -, ,$*)).sdc FLAT_LIBS="$(call FLAT_CORNER_LIBS,$(word 2,$(subst -, ,$*)))" \
	  $(FLAT_SETTINGS) sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(FLAT_RUN)/$*.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|NOTE)|^flat_timing" $(FLAT_RUN)/$*.log; exit $$status

flat-timing:
	status=0; \
	for run in func-SS func-FF shift-SS shift-FF; do $(LAYOUT_MAKE) flat-timing-$$run || status=1; done; \
	exit $$status

# LEVELS
layout-group-checks:
	status=0; \
	for check in slvt-share-group partition-outline-group rule-report-group feed-check-group; do \
	  $(LAYOUT_MAKE) $$check || status=1; done; \
	exit $$status

layout-top-checks:
	status=0; \
	for check in slvt-share partition-outline rule-report-top feed-current feed-check-top ir-sum flat-timing; do \
	  $(LAYOUT_MAKE) $$check || status=1; done; \
	exit $$status

# FAILING CASES
# Each check runs on a copy made bad by a script in tests/cases and must fail, for the reason planted.
# The top's cases start from a copy of its placed database with the clock tree, taken by layout-top-copy.
CASES = $(LAYOUT_BUILD)/cases
CASE_TOP_SOURCE ?= build/glen_spm/results/asap7/glen_spm/base/4_cts.odb
CASE_TOP_DB = $(LAYOUT_BUILD)/top/4_cts.odb

$(CASE_TOP_DB):
	mkdir -p $(@D)
	cp $(CASE_TOP_SOURCE) $@

.PHONY: layout-top-copy
layout-top-copy:
	mkdir -p $(dir $(CASE_TOP_DB))
	cp $(CASE_TOP_SOURCE) $(CASE_TOP_DB)

.PHONY: case-slvt case-outline case-rules case-ir case-ir-ideal case-feed case-flat case-flat-run
case-slvt: $(LAYOUT_GROUP_DB)
	mkdir -p $(CASES)
	CASE_DB=$< CASE_OUT=$(CASES)/slvt_overuse.odb $(LAYOUT_OPENROAD) tests/cases/slvt_overuse.tcl
	SLVT_GROUP_DB=$(CASES)/slvt_overuse.odb SLVT_LIMIT=$(SLVT_LIMIT) $(LAYOUT_OPENROAD) scripts/slvt_share.tcl \
	  > $(CASES)/slvt.log 2>&1; status=$$?; grep -E "^(PASS|FAIL)" $(CASES)/slvt.log; \
	  test $$status -ne 0 && grep -q "^FAIL spm_group .* SLVT of" $(CASES)/slvt.log

case-outline: $(LAYOUT_GROUP_DB) $(CASE_TOP_DB)
	mkdir -p $(CASES)
	CASE_GROUP_DB=$< CASE_TOP_DB=$(CASE_TOP_DB) CASE_GROUP_OUT=$(CASES)/group_wide.odb CASE_TOP_OUT=$(CASES)/top_channel.odb \
	  $(LAYOUT_OPENROAD) tests/cases/outline_faults.tcl
	OUTLINE_GROUP_DB=$(CASES)/group_wide.odb OUTLINE_TOP_DB=$(CASES)/top_channel.odb $(OUTLINE_SETTINGS) \
	  $(LAYOUT_OPENROAD) scripts/partition_outline.tcl > $(CASES)/outline.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL)" $(CASES)/outline.log; test $$status -ne 0 && \
	  grep -q "^FAIL spm_group utilization 4[0-5]\." $(CASES)/outline.log && \
	  grep -q "^FAIL u_group0 to u_group1: channel 14.304" $(CASES)/outline.log

case-rules: $(LAYOUT_GROUP_DB)
	mkdir -p $(CASES)
	CASE_DB=$< CASE_OUT=$(CASES)/rule_faults.odb $(LAYOUT_OPENROAD) tests/cases/rule_faults.tcl
	RULE_DB=$(CASES)/rule_faults.odb TRUNK_LAYERS="M5 M6" CLOCK_PORTS=clk_core RESERVED_TRACKS="M6 4 0" RULE_LISTED=1000 \
	  $(RULE_SETTINGS) $(LAYOUT_OPENROAD) scripts/rule_report.tcl > $(CASES)/rules.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL)" $(CASES)/rules.log; test $$status -ne 0 && \
	  grep -q "^  clknet_0_clk_core: 10.000 um of M4" $(CASES)/rules.log && \
	  grep -q "^FAIL .* neighbours stand inside the padding" $(CASES)/rules.log && \
	  grep -q "^FAIL .* in a reserved track" $(CASES)/rules.log

# Reports written for the case, both levels fed at their sources: 15.4 mV at the group pins and 6.6 mV in the
# group on VDD, 22 mV in all.
case-ir:
	mkdir -p $(CASES)
	$(PYTHON_EXE) scripts/ir_sum.py --top-run tests/cases/ir_sum_over/top --group-run tests/cases/ir_sum_over/group \
	  --limit 3.0 > $(CASES)/ir.log 2>&1; status=$$?; cat $(CASES)/ir.log; \
	  test $$status -ne 0 && grep -q "^FAIL VDD: .* 3.14% of 0.7 V" $(CASES)/ir.log && grep -q "^PASS VSS" $(CASES)/ir.log

# Both levels under the limit on both rails (1.92% and 1.77%), but the group's report states the feed over its
# whole M6 lines, as run Z7's did.
case-ir-ideal:
	mkdir -p $(CASES)
	$(PYTHON_EXE) scripts/ir_sum.py --top-run tests/cases/ir_sum_ideal/top --group-run tests/cases/ir_sum_ideal/group \
	  --limit 3.0 > $(CASES)/ir_ideal.log 2>&1; status=$$?; cat $(CASES)/ir_ideal.log; \
	  test $$status -ne 0 && grep -q "^FAIL .*group: VDD was fed over its pins" $(CASES)/ir_ideal.log && \
	  grep -q "^FAIL VSS: .* 1.77% of 0.7 V .* not counted" $(CASES)/ir_ideal.log && ! grep -q "^PASS" $(CASES)/ir_ideal.log

case-feed: $(LAYOUT_GROUP_DB)
	mkdir -p $(CASES)
	FEED_DB=$< FEED_FILE=tests/cases/feed_off_net.toml $(LAYOUT_OPENROAD) scripts/feed_check.tcl > $(CASES)/feed.log 2>&1; \
	  status=$$?; cat $(CASES)/feed.log; test $$status -ne 0 && \
	  grep -q "^FAIL VDD: 1 of 2 points" $(CASES)/feed.log && grep -q "^  M6 0.364 71.888 is on VSS" $(CASES)/feed.log && \
	  grep -q "^FAIL VSS: 1 of 2 points" $(CASES)/feed.log

# The slowed clock is planted on the placed top, whose views are made once for the case.
case-flat: $(CASE_TOP_DB)
	$(LAYOUT_MAKE) case-flat-run FLAT_TOP_DB=$(CASE_TOP_DB)

case-flat-run: $(FLAT_RUN)/glen_spm.v $(FLAT)/group/spm_group.v
	mkdir -p $(CASES)
	FLAT_MODE=func FLAT_CORNER=SS FLAT_SDC=constraints/glen_spm/func.sdc FLAT_EXTRA_SDC=tests/cases/flat_slow_group_clock.sdc \
	  FLAT_SKEW_LIMIT=100 \
	  FLAT_REPORTS=$(CASES)/flat FLAT_LIBS="$(call FLAT_CORNER_LIBS,SS)" $(FLAT_SETTINGS) \
	  sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(CASES)/flat.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL)" $(CASES)/flat.log; test $$status -ne 0 && \
	  grep -q "^FAIL func SS clk_core skew .* latest [0-9.]* ps at u_group3/" $(CASES)/flat.log

layout-cases:
	mkdir -p $(CASES)
	status=0; \
	for case in case-slvt case-outline case-rules case-ir case-ir-ideal case-feed case-flat; do \
	  $(LAYOUT_MAKE) $$case || { echo "$$case did not fail as planted"; status=1; }; done; \
	exit $$status
