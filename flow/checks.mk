GATESIM ?= build/gatesim
GROUP_FINAL_DB ?= $(abspath build/spm_group/results/asap7/spm_group/eco/6_final.odb)
TOP_FINAL_DB ?= $(abspath build/glen_spm/results/asap7/glen_spm/eco/6_final.odb)

GATESIM_NETLIST = mkdir -p $(@D) && NETLIST_EDIT=$(NETLIST_EDIT) NETLIST_DB=$< NETLIST_OUT=$@ openroad -no_init -exit -threads 1 scripts/write_netlist.tcl

.PHONY: gatesim gatesim-group gatesim-top group-scan-shift group-reset-xcheck group-gatesim-cases top-scan-shift top-reset-xcheck gatesim-clean

gatesim: gatesim-group gatesim-top
gatesim-group: group-scan-shift group-reset-xcheck group-gatesim-cases
gatesim-top: top-scan-shift top-reset-xcheck

# NETLISTS
# Both levels are simulated from their final databases. The top's groups are hard blocks, so the
# group's netlist comes with the top's.
$(GATESIM)/spm_group/spm_group.v: $(GROUP_FINAL_DB) scripts/write_netlist.tcl
	$(GATESIM_NETLIST) > $(@:.v=.netlist.log) 2>&1 || { cat $(@:.v=.netlist.log); exit 1; }

$(GATESIM)/glen_spm/glen_spm.v: $(TOP_FINAL_DB) scripts/write_netlist.tcl
	$(GATESIM_NETLIST) > $(@:.v=.netlist.log) 2>&1 || { cat $(@:.v=.netlist.log); exit 1; }

# BANK GROUP
group-scan-shift: $(GATESIM)/spm_group/spm_group.v
	python3 scripts/scan_shift.py --design spm_group --netlist $< --out $(GATESIM)/spm_group

group-reset-xcheck: $(GATESIM)/spm_group/spm_group.v
	python3 scripts/reset_xcheck.py --design spm_group --netlist $< --out $(GATESIM)/spm_group

# TOP
# The top's flush runs for about a quarter of an hour in Icarus.
top-scan-shift: $(GATESIM)/glen_spm/glen_spm.v $(GATESIM)/spm_group/spm_group.v
	python3 scripts/scan_shift.py --design glen_spm --netlist $< --netlist $(word 2,$^) --out $(GATESIM)/glen_spm \
	  --timeout 3600

top-reset-xcheck: $(GATESIM)/glen_spm/glen_spm.v $(GATESIM)/spm_group/spm_group.v
	python3 scripts/reset_xcheck.py --design glen_spm --netlist $< --netlist $(word 2,$^) --out $(GATESIM)/glen_spm

# BAD INPUTS
# Each case edits a copy of the group's final database as it is written out, and its check must
# fail for the stated reason.
$(GATESIM)/cases/%.v: NETLIST_EDIT = tests/cases/$*.tcl
$(GATESIM)/cases/%.v: $(GROUP_FINAL_DB) tests/cases/%.tcl scripts/write_netlist.tcl
	$(GATESIM_NETLIST) > $(@:.v=.netlist.log) 2>&1 || { cat $(@:.v=.netlist.log); exit 1; }

group-gatesim-cases: $(GATESIM)/cases/spm_group_lost_reset.v $(GATESIM)/cases/spm_group_clock_cut.v
	python3 scripts/reset_xcheck.py --design spm_group --netlist $(GATESIM)/cases/spm_group_lost_reset.v \
	  --out $(GATESIM)/cases/lost_reset > $(GATESIM)/cases/lost_reset.log 2>&1; \
	  status=$$?; tail -5 $(GATESIM)/cases/lost_reset.log; \
	  test $$status -ne 0 && grep -q "^edge 3: rsp_rdata lane 3 reads x" $(GATESIM)/cases/lost_reset.log
	python3 scripts/scan_shift.py --design spm_group --netlist $(GATESIM)/cases/spm_group_clock_cut.v \
	  --out $(GATESIM)/cases/clock_cut > $(GATESIM)/cases/clock_cut.log 2>&1; \
	  status=$$?; grep "chain\|FAIL" $(GATESIM)/cases/clock_cut.log | tail -8; \
	  test $$status -ne 0 && grep -q "^SCAN FAIL chain [0-9]*: .* no shift of the pattern comes out" $(GATESIM)/cases/clock_cut.log

gatesim-clean:
	rm -rf $(GATESIM)
