# OWN CHECKS
# Each prints PASS or FAIL with its figure and fails the make run on FAIL. Inputs from the layout
# flow are copied into OWN_DIR first, since the flow may rewrite them during a run.
OWN_DIR := build/own
OWN_PYTHON ?= python3
OWN_OPENROAD ?= openroad
# The last stage of the flow, by its number
LAYOUT_DEF ?= $(lastword $(shell ls -v $(FLOW_DIR)/[0-9]*_*.def 2>/dev/null))
SCAN_NETLIST ?= $(lastword $(shell ls -v $(FLOW_DIR)/[0-9]*_*.v 2>/dev/null))
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.rpt
RESET_X_NETLIST ?= $(SYNTH_NETLIST)

# Runs a check that must fail on a bad input: $(1) a label, $(2) the command.
define must_fail
@if $(2) > $(OWN_DIR)/faults/$(1).log 2>&1; then \
  cat $(OWN_DIR)/faults/$(1).log; echo "FAIL $(1): the bad input passed"; exit 1; fi
@grep -h '^FAIL' $(OWN_DIR)/faults/$(1).log | tail -1
endef

# SCAN SHIFT
check-scan-shift:
	@test -n '$(SCAN_NETLIST)' || { echo 'FAIL scan shift: no netlist in $(FLOW_DIR)'; exit 1; }
	$(OWN_PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --out $(OWN_DIR)/scan_shift --simulator '$(OWN_SIMULATOR)'

check-scan-shift-faults:
	@mkdir -p $(OWN_DIR)/faults
	$(call must_fail,scan_lockup_closed,$(OWN_PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) \
	  --chains $(SCAN_CHAINS) --out $(OWN_DIR)/faults/scan_lockup_closed --simulator '$(OWN_SIMULATOR)' \
	  --fault tests/cases/scan_lockup_closed.tcl)
	$(call must_fail,scan_chains_off_by_one,$(OWN_PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) \
	  --chains tests/cases/scan_chains_off_by_one.rpt --out $(OWN_DIR)/faults/scan_chains_off_by_one \
	  --simulator '$(OWN_SIMULATOR)')
	$(call must_fail,scan_spare_clocked,$(OWN_PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) \
	  --chains $(SCAN_CHAINS) --out $(OWN_DIR)/faults/scan_spare_clocked --simulator '$(OWN_SIMULATOR)' \
	  --fault tests/cases/scan_spare_clocked.tcl)

# RESET FROM X
check-reset-x:
	$(OWN_PYTHON) scripts/reset_x.py --out $(OWN_DIR)/reset_x --simulator '$(OWN_SIMULATOR)'

check-reset-x-netlist:
	$(OWN_PYTHON) scripts/reset_x.py --netlist $(RESET_X_NETLIST) --out $(OWN_DIR)/reset_x_netlist \
	  --simulator '$(OWN_SIMULATOR)'

check-reset-x-faults:
	@mkdir -p $(OWN_DIR)/faults
	$(call must_fail,reset_x_no_presetn,$(OWN_PYTHON) scripts/reset_x.py --out $(OWN_DIR)/faults/reset_x_no_presetn \
	  --simulator '$(OWN_SIMULATOR)' --plusargs tests/cases/reset_x_no_presetn.args --timeout 120)

# LAYOUT TARGETS
# Starting utilization and the pin order on the north and west edges are held by check_floorplan.tcl.
layout_check = @test -n '$(2)' || { echo 'FAIL $(1): no layout DEF in $(FLOW_DIR)'; exit 1; }; \
	mkdir -p $(OWN_DIR)/$(1); cp $(2) $(OWN_DIR)/$(1)/; \
	CHECK_DEF=$(OWN_DIR)/$(1)/$(notdir $(2)) $(3) $(OWN_OPENROAD) -no_init -exit scripts/$(1).tcl \
	  > $(OWN_DIR)/$(1)/$(basename $(notdir $(2))).log 2>&1; status=$$?; \
	grep -v -E '^\[(INFO|WARNING)|^(OpenROAD|Features|This program|Components of)|^\s*$$' \
	  $(OWN_DIR)/$(1)/$(basename $(notdir $(2))).log; \
	test $$status -eq 0 && grep -q '^PASS' $(OWN_DIR)/$(1)/$(basename $(notdir $(2))).log

check-hold-buffers:
	$(call layout_check,hold_buffers,$(LAYOUT_DEF),)

# A routed layout is timed with its extracted wires, an earlier one with wires estimated from placement.
LAYOUT_SPEF = $(wildcard $(patsubst %.def,%.timing.spef,$(LAYOUT_DEF)))

check-clock-latency:
	$(call layout_check,clock_latency,$(LAYOUT_DEF),CHECK_SDC=$(firstword $(SDC_FILES)) \
	  $(if $(LAYOUT_SPEF),CHECK_SPEF=$(LAYOUT_SPEF)))

# The lead as built: the routed layout with its extracted wires. The clock tree stage reports it
# before hold repair, on estimated wires.
MACRO_LEAD_DEF ?= $(FLOW_DIR)/9_route.def
MACRO_LEAD_SPEF ?= $(FLOW_DIR)/9_route.timing.spef

check-macro-lead:
	@test -f $(MACRO_LEAD_SPEF) || { echo 'FAIL macro_clock_lead: no extracted wires $(MACRO_LEAD_SPEF)'; exit 1; }
	$(call layout_check,macro_clock_lead,$(MACRO_LEAD_DEF),CHECK_SDC=$(firstword $(SDC_FILES)) \
	  CHECK_SPEF=$(MACRO_LEAD_SPEF))

check-layout-faults:
	@mkdir -p $(OWN_DIR)/faults
	$(call must_fail,hold_buffers_over,CHECK_DEF=tests/cases/hold_buffers_over.def \
	  $(OWN_OPENROAD) -no_init -exit scripts/hold_buffers.tcl)
	$(call must_fail,hold_buffers_no_tree,CHECK_DEF=tests/cases/layout_no_tree.def \
	  $(OWN_OPENROAD) -no_init -exit scripts/hold_buffers.tcl)
	$(call must_fail,clock_latency_no_tree,CHECK_DEF=tests/cases/layout_no_tree.def \
	  CHECK_SDC=tests/cases/clock_no_tree.sdc $(OWN_OPENROAD) -no_init -exit scripts/clock_latency.tcl)
	$(call must_fail,macro_lead_balanced,CHECK_DEF=tests/cases/macro_lead_balanced.def \
	  CHECK_SDC=tests/cases/clock_no_tree.sdc CHECK_SETTINGS=tests/cases/macro_lead_balanced_settings.tcl \
	  CHECK_REPORT=$(OWN_DIR)/faults/macro_lead_balanced.rpt $(OWN_OPENROAD) -no_init -exit scripts/macro_clock_lead.tcl)

# SPARE CELLS
# The frozen routed layout and the ECO layout, each with its spare groups. A layout with a metal-only
# patch is checked against the patch's list of used spares, given in SPARE_USED in the order of
# SPARE_DEFS, with - for a layout without one.
SPARE_DEFS ?= $(FLOW_DIR)/9_route.def $(ECO_DIR)/eco.def
SPARE_USED ?=
spare_used_list = $(filter-out -,$(word $(1),$(SPARE_USED)))

define newline


endef

check-spares:
	@test -n '$(strip $(SPARE_DEFS))' || { echo 'FAIL spare cells: no layout in SPARE_DEFS'; exit 1; }
	@test -z '$(strip $(SPARE_USED))' || test $(words $(SPARE_USED)) -eq $(words $(SPARE_DEFS)) \
	  || { echo 'FAIL spare cells: $(words $(SPARE_USED)) used-spares lists for $(words $(SPARE_DEFS)) layouts'; exit 1; }
	@for file in $(SPARE_DEFS) $(filter-out -,$(SPARE_USED)); do \
	  test -f $$file || { echo "FAIL spare cells: no file $$file"; exit 1; }; done
	$(foreach index,$(shell seq $(words $(SPARE_DEFS))),$(call layout_check,spare_report,$(word $(index),$(SPARE_DEFS)),$(addprefix \
	  CHECK_USED_SPARES=,$(call spare_used_list,$(index))))$(newline))

# One group in a narrow block, with a fault of every class, must fail in each class.
SPARE_FAULT_CLASSES := name master fixed tie input clock scan output distance

check-spares-fault:
	@mkdir -p $(OWN_DIR)/faults
	$(call must_fail,spare_faults,CHECK_DEF=tests/cases/spare_faults.def CHECK_REPORT=$(OWN_DIR)/faults/spare_faults.rpt \
	  $(OWN_OPENROAD) -no_init -exit scripts/spare_report.tcl)
	@for class in $(SPARE_FAULT_CLASSES); do \
	  grep -q -E "^FAIL spare cells: [0-9]+ faults in .*[(, ]$$class [0-9]+" $(OWN_DIR)/faults/spare_faults.log \
	    || { echo "FAIL spare_faults: no fault of class $$class reported"; exit 1; }; done

# A group with two spares connected passes with its list. A list that names a spare still on its tie,
# and one that leaves out a connected spare, must each fail as used.
SPARE_USED_FAULTS := spare_used_tied spare_used_unlisted
spare_used_check = CHECK_DEF=tests/cases/spare_used.def CHECK_USED_SPARES=tests/cases/$(1).txt \
	CHECK_REPORT=$(OWN_DIR)/faults/$(1).rpt $(OWN_OPENROAD) -no_init -exit scripts/spare_report.tcl

check-spares-used-fault:
	@mkdir -p $(OWN_DIR)/faults
	@$(call spare_used_check,spare_used) > $(OWN_DIR)/faults/spare_used.log 2>&1 \
	  || { cat $(OWN_DIR)/faults/spare_used.log; echo 'FAIL spare_used: the right list failed'; exit 1; }
	@grep '^PASS' $(OWN_DIR)/faults/spare_used.log
	$(call must_fail,spare_used_tied,$(call spare_used_check,spare_used_tied))
	$(call must_fail,spare_used_unlisted,$(call spare_used_check,spare_used_unlisted))
	@for fault in $(SPARE_USED_FAULTS); do \
	  grep -q -E "^FAIL spare cells: [0-9]+ faults in .*[(, ]used [0-9]+" $(OWN_DIR)/faults/$$fault.log \
	    || { echo "FAIL $$fault: no fault of class used reported"; exit 1; }; done

# RESET DOMAINS
# On the synthesized netlist and on the last one of the layout flow.
check-reset-domains:
	@test -n '$(SCAN_NETLIST)' || { echo 'FAIL reset domains: no layout netlist in $(FLOW_DIR)'; exit 1; }
	@mkdir -p $(OWN_DIR)/reset_domains
	cp $(SCAN_NETLIST) $(OWN_DIR)/reset_domains/
	@for netlist in $(SYNTH_NETLIST) $(OWN_DIR)/reset_domains/$(notdir $(SCAN_NETLIST)); do \
	  log=$(OWN_DIR)/reset_domains/$$(basename $$netlist .v).log; \
	  CHECK_NETLIST=$$netlist CHECK_SDC=$(firstword $(SDC_FILES)) $(OWN_OPENROAD) -no_init -exit \
	    scripts/reset_domains.tcl > $$log 2>&1; status=$$?; \
	  grep -v -E '^\[(INFO|WARNING)|^(OpenROAD|Features|This program|Components of)|^\s*$$' $$log; \
	  test $$status -eq 0 && grep -q '^PASS' $$log || failed=1; \
	done; test -z "$$failed"

check-reset-domains-faults:
	@mkdir -p $(OWN_DIR)/faults
	$(call must_fail,reset_domains_bad,CHECK_NETLIST=tests/cases/reset_domains_bad.v \
	  CHECK_SDC=tests/cases/reset_domains_bad.sdc CHECK_TOP=reset_domains_bad \
	  $(OWN_OPENROAD) -no_init -exit scripts/reset_domains.tcl)

# POWER BREAKDOWN
# Power of a sign-off run by kind, unit, clock gate, macro and clock tree level, from its own power table,
# activity and netlist.
POWER_RUN ?= $(SIGNOFF_OUT)/$(DESIGN_TOP)
POWER_RUN_NAME = $(notdir $(patsubst %/,%,$(POWER_RUN)))

power-breakdown:
	@mkdir -p $(OWN_DIR)
	$(OWN_PYTHON) scripts/power_breakdown.py $(POWER_RUN) --out $(OWN_DIR)/power_breakdown_$(POWER_RUN_NAME).rst

power-breakdown-fault:
	@mkdir -p $(OWN_DIR)/faults
	$(call must_fail,power_instances_malformed,$(OWN_PYTHON) scripts/power_breakdown.py \
	  tests/cases/power_instances_malformed --out $(OWN_DIR)/faults/power_instances_malformed.rst)

# ALL
own-checks: check-scan-shift check-reset-x check-reset-x-netlist check-hold-buffers check-clock-latency \
            check-macro-lead check-reset-domains check-spares
own-check-faults: check-scan-shift-faults check-reset-x-faults check-layout-faults check-reset-domains-faults \
  model-headroom-fault power-breakdown-fault check-spares-fault check-spares-used-fault

.PHONY: check-scan-shift check-scan-shift-faults check-reset-x check-reset-x-netlist check-reset-x-faults \
        check-hold-buffers check-clock-latency check-macro-lead check-layout-faults check-reset-domains \
        check-reset-domains-faults check-spares check-spares-fault check-spares-used-fault power-breakdown \
        power-breakdown-fault own-checks own-check-faults
