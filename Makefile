SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CORES ?= 8

include flow/spm_group.mk
include flow/glen_spm.mk
include flow/checks.mk
include flow/layout_checks.mk
include flow/views.mk

.PHONY: help test ci bench mutants bench-faults coverage model model-test mutant-proofs early early-group early-top check function-checks layout-checks signoff views

help:
	@echo "make test       what CI runs: bench and mutants at both levels, bench fault replays, mutant proofs, model test, group flow to placement, early sign-off, floorplan check"
	@echo "make model      the Murphi protocol models (outside CI)"
	@echo "make signoff    every level from a clean checkout to GDS, then the whole sign-off (hours)"

# FUNCTION
bench:
	signoff run signoff/glen_spm.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/glen_spm.bench
	signoff run signoff/spm_group.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/spm_group.bench

mutants:
	signoff run signoff/glen_spm.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/glen_spm.mutants
	signoff run signoff/spm_group.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/spm_group.mutants

# One-line RTL faults that the bench must fail on (tests/bench_faults), and the RTL as it is,
# which it must pass, each built with Verilator outside signoff.
bench-faults:
	python3 scripts/bench_faults.py --out build/bench_faults --jobs 3 --threads 2

model-test:
	python3 model/test_model.py

# The two surviving mutants of the top, proved equal to the design at its ports.
mutant-proofs:
	formal/mutants/run.sh

model:
	$(MAKE) -f model/models.mk

# EARLY SIGN-OFF
# The top's early run reads the group's views. CI takes them from the placed group, and a full
# build from the final one.
EARLY_VIEWS_STAGE ?= 3_place

early-group: $(GROUP_RESULTS)/3_place.odb
	signoff run signoff/spm_group.toml -j $(SIGNOFF_CORES) --early $< --out build/signoff/spm_group.early

early-top:
	$(MAKE) group-abstract GROUP_ABSTRACT_STAGE=$(EARLY_VIEWS_STAGE)
	$(MAKE) top-synth
	signoff run signoff/glen_spm.toml -j $(SIGNOFF_CORES) --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/glen_spm.early

early: early-group early-top

# CHECKS
check: group-check group-check-cases eco-judge-cases

# CI
# The function checks and the flow run side by side, each with its own share of the cores.
function-checks: mutants bench-faults model-test mutant-proofs

layout-checks: group-place check early

test ci:
	mkdir -p build; \
	$(MAKE) function-checks SIGNOFF_CORES=6 > build/function-checks.log 2>&1 & function=$$!; \
	$(MAKE) layout-checks GROUP_THREADS=8 SIGNOFF_CORES=8; layout=$$?; \
	wait $$function; function_status=$$?; \
	cat build/function-checks.log; \
	echo "function checks exit $$function_status, layout checks exit $$layout"; \
	test $$function_status -eq 0 -a $$layout -eq 0

# FULL BUILD AND SIGN-OFF
# The group's views move to the top only once the group's own sign-off has read that database. At both
# levels the signed layout is the ECO variant's.
signoff:
	$(MAKE) group-final
	signoff run signoff/spm_group.toml -j $(SIGNOFF_CORES) --out build/signoff/spm_group.full; group=$$?; \
	$(MAKE) group-abstract group-views gatesim-group layout-group-checks; group_checks=$$?; \
	$(MAKE) top-eco && signoff run signoff/glen_spm.toml -j $(SIGNOFF_CORES) --out build/signoff/glen_spm.full; top=$$?; \
	$(MAKE) gatesim-top layout-top-checks; top_checks=$$?; \
	test $$group -eq 0 -a $$group_checks -eq 0 -a $$top -eq 0 -a $$top_checks -eq 0
