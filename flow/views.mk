VIEWS ?= build/views
VIEWS_GROUP_DB ?= $(GROUP_ECO_RESULTS)/6_final.odb
VIEWS_GROUP_GDS ?= $(GROUP_ECO_RESULTS)/6_final.gds
VIEWS_GROUP_LEF ?= $(TOP_GROUP_LEF)
VIEWS_GROUP_REPORT ?= $(GROUP_SIGNOFF_REPORT)
VIEWS_TOP_DB ?= $(TOP_ECO_RESULTS)/6_final.odb
VIEWS_TOP_GDS ?= $(TOP_ECO_RESULTS)/6_final.gds
VIEWS_TOP_REPORT ?= build/signoff/glen_spm.full/report.json

VIEWS_WORK = $(VIEWS)/work
VIEWS_CORNERS = slow fast typical
VIEWS_MODES = func shift
VIEWS_RESERVED = M7 4 0
VIEWS_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
VIEWS_STA = sta -no_init -no_splash -threads 1 -exit
VIEWS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
views_kit = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
views_corner = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))

views_sdc = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(1)_$(mode)_$(corner).sdc))
VIEWS_SDC = $(call views_sdc,spm_group) $(call views_sdc,glen_spm)
VIEWS_GROUP_FILES = spm_group.gds spm_group.lef $(foreach corner,$(VIEWS_CORNERS),spm_group_$(corner).lib) \
  spm_group.v spm_group_pg.v spm_group.spef $(call views_sdc,spm_group)
VIEWS_TOP_FILES = glen_spm.gds asap7_layers.map glen_spm.lef $(foreach corner,$(VIEWS_CORNERS),glen_spm_$(corner).lib) \
  glen_spm.v glen_spm_pg.v glen_spm.spef $(call views_sdc,glen_spm)

.PHONY: views-files views-check views-sdc-check views-manifest views-cases case-views-lef case-views-abstract case-views-sdc

# Of the flow's results, only the databases are prerequisites. The GDS files have rules of their own in the
# flow, which would start the route again, so they are read as they stand.
views-files: $(addprefix $(VIEWS)/,$(VIEWS_GROUP_FILES) $(VIEWS_TOP_FILES))

# The check and the manifest run even when a view is missing, and then fail.
views:
	$(VIEWS_MAKE) -k views-files; files=$$?; \
	$(VIEWS_MAKE) views-check; check=$$?; \
	$(VIEWS_MAKE) views-sdc-check; sdc=$$?; \
	$(VIEWS_MAKE) views-manifest; manifest=$$?; \
	echo "views exit $$files, abstract check exit $$check, SDC check exit $$sdc, manifest exit $$manifest"; \
	test $$files -eq 0 -a $$check -eq 0 -a $$sdc -eq 0 -a $$manifest -eq 0

# GDS AND LAYER MAP
$(VIEWS)/spm_group.gds $(VIEWS)/glen_spm.gds $(VIEWS)/asap7_layers.map &: $(VIEWS_GROUP_DB) $(VIEWS_TOP_DB) scripts/gds_views.py
	mkdir -p $(VIEWS)
	$(PYTHON_EXE) scripts/gds_views.py --group-gds $(VIEWS_GROUP_GDS) --group-cell spm_group \
	  --top-gds $(VIEWS_TOP_GDS) --top-cell glen_spm --allow-empty 'fakeram.*' \
	  --tech $(LAYOUT_PLATFORM)/KLayout/asap7.lyt --group-out $(VIEWS)/spm_group.gds --top-out $(VIEWS)/glen_spm.gds \
	  --map-out $(VIEWS)/asap7_layers.map

# NETLISTS AND PARASITICS
$(VIEWS)/spm_group.v $(VIEWS)/spm_group_pg.v $(VIEWS)/spm_group.spef &: $(VIEWS_GROUP_DB) scripts/write_views.tcl
	mkdir -p $(VIEWS_WORK)
	VIEW_DB=$< VIEW_NETLIST=$(VIEWS)/spm_group.v VIEW_PG_NETLIST=$(VIEWS)/spm_group_pg.v VIEW_SPEF=$(VIEWS)/spm_group.spef \
	  $(FLAT_VIEWS) $(VIEWS_OPENROAD) scripts/write_views.tcl > $(VIEWS_WORK)/spm_group_views.log 2>&1 || \
	  { tail -20 $(VIEWS_WORK)/spm_group_views.log; exit 1; }

$(VIEWS)/glen_spm.v $(VIEWS)/glen_spm_pg.v $(VIEWS)/glen_spm.spef &: $(VIEWS_TOP_DB) scripts/write_views.tcl
	mkdir -p $(VIEWS_WORK)
	VIEW_DB=$< VIEW_NETLIST=$(VIEWS)/glen_spm.v VIEW_PG_NETLIST=$(VIEWS)/glen_spm_pg.v VIEW_SPEF=$(VIEWS)/glen_spm.spef \
	  $(FLAT_VIEWS) $(VIEWS_OPENROAD) scripts/write_views.tcl > $(VIEWS_WORK)/glen_spm_views.log 2>&1 || \
	  { tail -20 $(VIEWS_WORK)/glen_spm_views.log; exit 1; }

# GROUP TIMING VIEWS
# The group's own abstract script, one session a corner, with the group's extracted parasitics. The flow's run
# target hides the tool's exit status behind tee, so every view is tested for content.
VIEWS_GROUP_ABSTRACT = $(abspath $(VIEWS_WORK)/group)

$(VIEWS)/spm_group_%.lib: $(VIEWS)/spm_group.spef flow/spm_group/abstract.tcl constraints/spm_group/spm_group.sdc
	mkdir -p $(VIEWS_GROUP_ABSTRACT)
	rm -f $@ $(VIEWS_GROUP_ABSTRACT)/spm_group_$*.lib
	$(GROUP_ORFS) WORK_HOME=$(VIEWS_GROUP_ABSTRACT) NUM_CORES=1 run RUN_SCRIPT=$(abspath flow/spm_group/abstract.tcl) \
	  RUN_LOG_NAME_STEM=abstract_$* GROUP_CORNER=$* GROUP_DB=$(abspath $(VIEWS_GROUP_DB)) \
	  GROUP_SPEF=$(abspath $(VIEWS)/spm_group.spef) GROUP_VIEWS=$(VIEWS_GROUP_ABSTRACT) > $(VIEWS_WORK)/spm_group_$*.log 2>&1
	test -s $(VIEWS_GROUP_ABSTRACT)/spm_group_$*.lib || { tail -20 $(VIEWS_WORK)/spm_group_$*.log; exit 1; }
	cp $(VIEWS_GROUP_ABSTRACT)/spm_group_$*.lib $@
	echo "functional mode from spm_group.sdc with its derates and without driving cells, parasitics read from $(<)" \
	  > $@.source

# GROUP LEF
# The hand-off takes the LEF that the top was laid out with. It must be what the top's own rule makes of the
# abstract of this group database, or the top was built against another group. It is no prerequisite, since
# its rule in the top's flow would write it anew.
$(VIEWS)/spm_group.lef: $(VIEWS)/spm_group_slow.lib
	rm -f $(VIEWS_WORK)/spm_group_route.lef
	$(VIEWS_MAKE) $(abspath $(VIEWS_WORK))/spm_group_route.lef TOP_WORK=$(abspath $(VIEWS_WORK)) \
	  TOP_GROUP_VIEW=$(VIEWS_GROUP_ABSTRACT)/spm_group.lef
	cmp -s $(VIEWS_WORK)/spm_group_route.lef $(VIEWS_GROUP_LEF) || \
	  { echo "FAIL $(VIEWS_GROUP_LEF) is not the route view of $(VIEWS_GROUP_DB)"; exit 1; }
	cp $(VIEWS_GROUP_LEF) $@

# TOP LEF
$(VIEWS)/glen_spm.lef: $(VIEWS_TOP_DB) scripts/top_lef.tcl
	mkdir -p $(VIEWS_WORK)
	LEF_DB=$< LEF_OUT=$@ LEF_RESERVED="$(VIEWS_RESERVED)" $(VIEWS_OPENROAD) scripts/top_lef.tcl \
	  > $(VIEWS_WORK)/glen_spm_lef.log 2>&1; status=$$?; grep -E "^(PASS|FAIL)" $(VIEWS_WORK)/glen_spm_lef.log; exit $$status

# TOP TIMING VIEWS
# The groups are linked by the views written above, and the top's parasitics are those written with its netlist.
$(VIEWS)/glen_spm_%.lib: $(VIEWS)/glen_spm.v $(VIEWS)/spm_group_%.lib scripts/top_abstract.tcl \
  constraints/glen_spm/func.sdc constraints/glen_spm/glen_spm.sdc
	rm -f $@
	VIEW_DB=$(VIEWS_TOP_DB) VIEW_CORNER=$* VIEW_LIBS="$(call FLAT_CORNER_LIBS,$(call views_kit,$*))" \
	  VIEW_GROUP_LIB=$(VIEWS)/spm_group_$*.lib VIEW_SPEF=$(VIEWS)/glen_spm.spef VIEW_SDC=constraints/glen_spm/func.sdc \
	  VIEW_LIB=$@ SET_RC=$(LAYOUT_PLATFORM)/setRC.tcl \
	  $(VIEWS_OPENROAD) scripts/top_abstract.tcl > $(VIEWS_WORK)/glen_spm_$*.log 2>&1 || \
	  { tail -20 $(VIEWS_WORK)/glen_spm_$*.log; exit 1; }
	test -s $@

# CONSTRAINTS
# One file a mode and corner, each written in a session of its own from the final database and its
# parasitics. The project's constraints count the port delays from a register that they pick on the layout,
# and the written files hold those delays as plain numbers (scripts/sdc_view.tcl). The arrivals and required
# times of a few ports go beside them for the check below.
VIEWS_SDC_WORK = $(VIEWS_WORK)/sdc
views_mode = $(word 1,$(subst _, ,$(1)))
views_sdc_kit = $(call views_kit,$(word 2,$(subst _, ,$(1))))
VIEWS_GROUP_CORNER_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/spm_group_$(corner).lib)
views_sdc_session = mkdir -p $(VIEWS_SDC_WORK) && rm -f $@ && \
  SDC_DB=$(2) SDC_SPEF=$(3) SDC_MODE=constraints/$(1)/$(call views_mode,$*).sdc SDC_LIBS="$(4)" SDC_OUT=$@ \
  SDC_RAW=$(VIEWS_SDC_WORK)/$(1)_$*.raw.sdc SDC_PORTS=$(VIEWS_SDC_WORK)/$(1)_$*.ports SET_RC=$(LAYOUT_PLATFORM)/setRC.tcl \
  $(VIEWS_OPENROAD) scripts/sdc_view.tcl > $(VIEWS_SDC_WORK)/$(1)_$*.log 2>&1 && test -s $@ || \
  { tail -20 $(VIEWS_SDC_WORK)/$(1)_$*.log; exit 1; }; \
  echo "$(call views_mode,$*) mode from constraints/$(1)/$(call views_mode,$*).sdc at $(call views_sdc_kit,$*), from $(2) \
  with parasitics read from $(3), port delays counted from the clock source" > $@.source

$(VIEWS)/spm_group_%.sdc: $(VIEWS)/spm_group.spef scripts/sdc_view.tcl scripts/port_delays.tcl constraints/spm_group/spm_group.sdc
	$(call views_sdc_session,spm_group,$(VIEWS_GROUP_DB),$(VIEWS)/spm_group.spef,$(call FLAT_CORNER_LIBS,$(call views_sdc_kit,$*)))

$(VIEWS)/glen_spm_%.sdc: $(VIEWS)/glen_spm.spef $(VIEWS_GROUP_CORNER_LIBS) scripts/sdc_view.tcl scripts/port_delays.tcl \
  constraints/glen_spm/glen_spm.sdc
	$(call views_sdc_session,glen_spm,$(VIEWS_TOP_DB),$(VIEWS)/glen_spm.spef,$(call FLAT_CORNER_LIBS,$(call views_sdc_kit,$*)) \
	  $(VIEWS)/spm_group_$(call views_corner,$(call views_sdc_kit,$*)).lib)

# ABSTRACT CHECK
# The top with the group's Liberty views against the top with the groups' netlists and parasitics, worst setup and
# hold of the paths that cross a group's pins. The tolerance sits above the 4 to 6 ps that flat timing adds to
# hold inside a block and below the 23 ps that a driving cell folded into the view gave.
VIEWS_CHECK = $(VIEWS_WORK)/check
VIEWS_CHECK_RUNS ?= func-SS func-FF func-TT shift-SS shift-FF shift-TT
VIEWS_TOLERANCE = 10
VIEWS_CHECK_SETTINGS = CHECK_TOP=glen_spm CHECK_GROUP_INSTANCES="$(LAYOUT_GROUPS)" CHECK_TOP_NETLIST=$(VIEWS)/glen_spm.v \
  CHECK_TOP_SPEF=$(VIEWS)/glen_spm.spef
views_run = CHECK_MODE=$(word 1,$(subst -, ,$(1))) CHECK_CORNER=$(word 2,$(subst -, ,$(1))) \
  CHECK_SDC=constraints/glen_spm/$(word 1,$(subst -, ,$(1))).sdc \
  CHECK_LIBS="$(call FLAT_CORNER_LIBS,$(word 2,$(subst -, ,$(1))))"

$(VIEWS_CHECK)/%.abstract.txt: $(VIEWS)/glen_spm.v $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/spm_group_$(corner).lib) \
  scripts/abstract_timing.tcl
	mkdir -p $(@D)
	CHECK_VIEW=abstract $(call views_run,$*) \
	  CHECK_GROUP_LIB=$(VIEWS)/spm_group_$(call views_corner,$(word 2,$(subst -, ,$*))).lib CHECK_RESULT=$@ \
	  $(VIEWS_CHECK_SETTINGS) $(VIEWS_STA) scripts/abstract_timing.tcl > $(@:.txt=.log) 2>&1; \
	  status=$$?; grep -E "^(FAIL|func|shift) " $(@:.txt=.log); exit $$status

$(VIEWS_CHECK)/%.flat.txt: $(VIEWS)/glen_spm.v $(VIEWS)/spm_group.v scripts/abstract_timing.tcl
	mkdir -p $(@D)
	CHECK_VIEW=flat $(call views_run,$*) \
	  CHECK_GROUP_NETLIST=$(VIEWS)/spm_group.v CHECK_GROUP_SPEF=$(VIEWS)/spm_group.spef CHECK_RESULT=$@ \
	  $(VIEWS_CHECK_SETTINGS) $(VIEWS_STA) scripts/abstract_timing.tcl > $(@:.txt=.log) 2>&1; \
	  status=$$?; grep -E "^(FAIL|func|shift) " $(@:.txt=.log); exit $$status

# A session that fails leaves no result, which the comparison counts as a failure.
views-check:
	mkdir -p $(VIEWS_CHECK)
	-$(VIEWS_MAKE) -k $(foreach run,$(VIEWS_CHECK_RUNS),$(VIEWS_CHECK)/$(run).abstract.txt $(VIEWS_CHECK)/$(run).flat.txt)
	$(PYTHON_EXE) scripts/abstract_check.py --results $(VIEWS_CHECK) --runs "$(VIEWS_CHECK_RUNS)" \
	  --tolerance $(VIEWS_TOLERANCE) > $(VIEWS)/abstract_check.txt; status=$$?; cat $(VIEWS)/abstract_check.txt; exit $$status

# SDC CHECK
# Each SDC view is read in a plain sta session with the corner's Liberty and the view's netlist, with no source
# allowed. It passes without an error or a warning, keeps no reference pin, and gives the recorded ports
# the arrivals and required times of the session that wrote it, within VIEWS_SDC_TOLERANCE ps.
VIEWS_SDC_TOLERANCE = 0.01
views_sdc_check = rm -f $@ && \
  CHECK_SDC=$(2) CHECK_PORTS=$(3) CHECK_NETLIST=$(VIEWS)/$(1).v CHECK_DESIGN=$(1) CHECK_LIBS="$(4)" \
  CHECK_TOLERANCE=$(VIEWS_SDC_TOLERANCE) $(VIEWS_STA) scripts/sdc_view_check.tcl > $(@:.txt=.log) 2>&1; \
  status=$$?; grep -E "^(PASS|FAIL)" $(@:.txt=.log); test $$status -eq 0 && grep "^PASS" $(@:.txt=.log) > $@

$(VIEWS_SDC_WORK)/spm_group_%.check.txt: $(VIEWS)/spm_group_%.sdc $(VIEWS)/spm_group.v scripts/sdc_view_check.tcl \
  scripts/port_delays.tcl
	$(call views_sdc_check,spm_group,$<,$(VIEWS_SDC_WORK)/spm_group_$*.ports,$(call FLAT_CORNER_LIBS,$(call views_sdc_kit,$*)))

$(VIEWS_SDC_WORK)/glen_spm_%.check.txt: $(VIEWS)/glen_spm_%.sdc $(VIEWS)/glen_spm.v $(VIEWS_GROUP_CORNER_LIBS) \
  scripts/sdc_view_check.tcl scripts/port_delays.tcl
	$(call views_sdc_check,glen_spm,$<,$(VIEWS_SDC_WORK)/glen_spm_$*.ports,$(call FLAT_CORNER_LIBS,$(call views_sdc_kit,$*)) \
	  $(VIEWS)/spm_group_$(call views_corner,$(call views_sdc_kit,$*)).lib)

# A view whose check failed or did not run has no result, which counts as a failure.
views-sdc-check:
	-$(VIEWS_MAKE) -k $(addprefix $(VIEWS_SDC_WORK)/,$(VIEWS_SDC:.sdc=.check.txt))
	status=0; \
	for view in $(VIEWS_SDC:.sdc=); do \
	  if [ -s $(VIEWS_SDC_WORK)/$$view.check.txt ]; then cat $(VIEWS_SDC_WORK)/$$view.check.txt; \
	  else echo "FAIL $$view: no passing check"; status=1; fi; done > $(VIEWS)/sdc_check.txt; \
	if [ $$status -eq 0 ]; then echo "PASS $(words $(VIEWS_SDC)) SDC views read plain"; \
	else echo "FAIL $$(grep -c '^FAIL' $(VIEWS)/sdc_check.txt) of $(words $(VIEWS_SDC)) SDC views"; fi >> $(VIEWS)/sdc_check.txt; \
	cat $(VIEWS)/sdc_check.txt; exit $$status

# MANIFEST
views-manifest:
	$(PYTHON_EXE) scripts/manifest.py --views $(VIEWS) --out $(VIEWS)/manifest.json \
	  --level spm_group $(VIEWS_GROUP_DB) $(VIEWS_GROUP_REPORT) "$(VIEWS_GROUP_FILES)" \
	  --level glen_spm $(VIEWS_TOP_DB) $(VIEWS_TOP_REPORT) "$(VIEWS_TOP_FILES) abstract_check.txt sdc_check.txt" \
	  --source spm_group.gds $(VIEWS_GROUP_GDS) --source glen_spm.gds $(VIEWS_TOP_GDS) \
	  --source spm_group.lef $(VIEWS_GROUP_LEF) --source asap7_layers.map $(LAYOUT_PLATFORM)/KLayout/asap7.lyt \
	  $(foreach sdc,$(call views_sdc,spm_group),--source $(sdc) constraints/spm_group/spm_group.sdc) \
	  $(foreach sdc,$(call views_sdc,glen_spm),--source $(sdc) constraints/glen_spm/glen_spm.sdc)

# FAILING CASES
# Each must fail for the fault planted. The LEF case adds to a copy of the top an M7 obstruction over reserved
# tracks and an M5 one across the notch's edge. The abstract case reads a copy of the group's fast view with
# every delay and constraint half as large again. A top whose own views already miss the tolerance still tells
# the fault by its size, since hold across the boundary must then move by 50 ps or more.
VIEWS_CASES = $(VIEWS_WORK)/cases

case-views-lef: $(VIEWS_TOP_DB)
	mkdir -p $(VIEWS_CASES)
	CASE_DB=$< CASE_OUT=$(VIEWS_CASES)/top_lef_faults.odb $(VIEWS_OPENROAD) tests/cases/top_lef_faults.tcl
	LEF_DB=$(VIEWS_CASES)/top_lef_faults.odb LEF_OUT=$(VIEWS_CASES)/glen_spm.lef LEF_RESERVED="$(VIEWS_RESERVED)" \
	  $(VIEWS_OPENROAD) scripts/top_lef.tcl > $(VIEWS_CASES)/lef.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL)" $(VIEWS_CASES)/lef.log; test $$status -ne 0 && \
	  grep -q "^FAIL obstructions reaching outside the L outline: [0-9]*, first on M5" $(VIEWS_CASES)/lef.log && \
	  grep -q "^FAIL .* reserved M7 tracks .* obstructions beyond those [1-9]" $(VIEWS_CASES)/lef.log

case-views-abstract: $(VIEWS)/spm_group_fast.lib $(VIEWS_CHECK)/func-FF.flat.txt
	mkdir -p $(VIEWS_CASES)
	$(PYTHON_EXE) tests/cases/liberty_scaled.py $(VIEWS)/spm_group_fast.lib $(VIEWS_CASES)/spm_group_fast_scaled.lib 1.5
	cp $(VIEWS_CHECK)/func-FF.flat.txt $(VIEWS_CASES)/func-FF.flat.txt
	CHECK_VIEW=abstract $(call views_run,func-FF) CHECK_GROUP_LIB=$(VIEWS_CASES)/spm_group_fast_scaled.lib \
	  CHECK_RESULT=$(VIEWS_CASES)/func-FF.abstract.txt $(VIEWS_CHECK_SETTINGS) \
	  $(VIEWS_STA) scripts/abstract_timing.tcl > $(VIEWS_CASES)/func-FF.abstract.log 2>&1
	$(PYTHON_EXE) scripts/abstract_check.py --results $(VIEWS_CASES) --runs func-FF --tolerance $(VIEWS_TOLERANCE) \
	  > $(VIEWS_CASES)/abstract.log 2>&1; status=$$?; cat $(VIEWS_CASES)/abstract.log; \
	  test $$status -ne 0 && \
	  grep -Eq "^FAIL func FF hold across the group boundary: .* \+([5-9][0-9]|[1-9][0-9]{2,})\.[0-9] ps" $(VIEWS_CASES)/abstract.log

# The SDC cases are read against the group's functional view at SS and must fail. One sources the sign-off
# installation's sdc.tcl and picks its reference register at run time, as the constraints do. The other is
# that view as write_sdc left it with its reference pins cut out, so every port delay lacks the clock arrival
# at the reference.
VIEWS_SDC_CASE = CHECK_PORTS=$(VIEWS_SDC_WORK)/spm_group_func_slow.ports CHECK_NETLIST=$(VIEWS)/spm_group.v \
  CHECK_DESIGN=spm_group CHECK_LIBS="$(call FLAT_CORNER_LIBS,SS)" CHECK_TOLERANCE=$(VIEWS_SDC_TOLERANCE)

case-views-sdc: $(VIEWS)/spm_group_func_slow.sdc $(VIEWS)/spm_group.v
	mkdir -p $(VIEWS_CASES)
	CHECK_SDC=tests/cases/sdc_sources_signoff.sdc $(VIEWS_SDC_CASE) $(VIEWS_STA) scripts/sdc_view_check.tcl \
	  > $(VIEWS_CASES)/sdc_sources.log 2>&1; status=$$?; grep -E "^(PASS|FAIL)" $(VIEWS_CASES)/sdc_sources.log; \
	  test $$status -ne 0 && grep -q "^FAIL sdc_sources_signoff: read_sdc stopped: .*sources /opt/signoff/sdc.tcl" \
	  $(VIEWS_CASES)/sdc_sources.log
	sed -E 's/ -reference_pin \[get_pins \{[^}]*\}\]//' $(VIEWS_SDC_WORK)/spm_group_func_slow.raw.sdc \
	  > $(VIEWS_CASES)/sdc_unresolved.sdc
	CHECK_SDC=$(VIEWS_CASES)/sdc_unresolved.sdc $(VIEWS_SDC_CASE) $(VIEWS_STA) scripts/sdc_view_check.tcl \
	  > $(VIEWS_CASES)/sdc_unresolved.log 2>&1; status=$$?; grep -E "^(PASS|FAIL)" $(VIEWS_CASES)/sdc_unresolved.log; \
	  test $$status -ne 0 && grep -q "^FAIL sdc_unresolved: input .* max arrival .* ps, written from" \
	  $(VIEWS_CASES)/sdc_unresolved.log

views-cases:
	status=0; \
	for case in case-views-lef case-views-abstract case-views-sdc; do \
	  $(VIEWS_MAKE) $$case || { echo "$$case did not fail as planted"; status=1; }; done; \
	exit $$status
