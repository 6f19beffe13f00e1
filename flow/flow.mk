include tools/flow_tools.mk

OPENROAD ?= openroad

FLOW_COMMON := flow/settings.tcl flow/common.tcl tools/flow_tools.mk
FLOW_ENV = FLOW_BUILD=$(FLOW_DIR) FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(firstword $(SDC_FILES)) \
           FLOW_THREADS=$(TOOL_THREADS)

# Each stage reads the database of the one before and writes its own, with a
# DEF, a log and its run time.
define flow_stage
@mkdir -p $(FLOW_DIR)
@start=$$(date +%s); \
$(FLOW_ENV) $(call layout_run,flow/$(1).tcl,$(FLOW_DIR)/$(1).log) \
  || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }; \
echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(FLOW_DIR)/$(1).time
endef

# STAGES
$(FLOW_DIR)/1_floorplan.db: $(SYNTH_NETLIST) $(SDC_FILES) flow/floorplan.tcl $(FLOW_COMMON)
	$(call flow_stage,floorplan)

$(FLOW_DIR)/2_scan.db: $(FLOW_DIR)/1_floorplan.db flow/scan_replace.tcl $(FLOW_COMMON)
	$(call flow_stage,scan_replace)

$(FLOW_DIR)/3_pdn.db: $(FLOW_DIR)/2_scan.db flow/pdn.tcl $(FLOW_COMMON)
	$(call flow_stage,pdn)

$(FLOW_DIR)/4_place.db: $(FLOW_DIR)/3_pdn.db flow/place.tcl $(FLOW_COMMON)
	$(call flow_stage,place)

$(FLOW_DIR)/5_stitch.db: $(FLOW_DIR)/4_place.db flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call flow_stage,scan_stitch)

$(FLOW_DIR)/6_resize.db $(FLOW_DIR)/6_resize.v &: $(FLOW_DIR)/5_stitch.db flow/resize.tcl $(FLOW_COMMON)
	$(call flow_stage,resize)

# CHECKS
# The floorplan is held to the targets before placement, and the repaired
# placement again with its scan chains.
$(FLOW_DIR)/check.pass: $(FLOW_DIR)/6_resize.db scripts/check_floorplan.tcl flow/settings.tcl
	rm -f $@
	CHECK_STAGE=floorplan CHECK_DEF=$(FLOW_DIR)/1_floorplan.def \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/check_floorplan.log; exit 1; }
	CHECK_STAGE=placed CHECK_DEF=$(FLOW_DIR)/6_resize.def \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/check_placed.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/check_placed.log; exit 1; }
	@tail -q -n 1 $(FLOW_DIR)/check_floorplan.log $(FLOW_DIR)/check_placed.log
	touch $@

# A floorplan with a turned macro, a cell in a halo, misplaced pins, wrong
# settings and no chains must fail the check.
check-floorplan-fault:
	@mkdir -p $(FLOW_DIR)
	if CHECK_STAGE=placed CHECK_DEF=tests/cases/floorplan_faults.def \
	   CHECK_SETTINGS=tests/cases/floorplan_faults_settings.tcl \
	   $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/check_fault.log 2>&1; then \
	  cat $(FLOW_DIR)/check_fault.log; echo "the faulty floorplan passed"; exit 1; fi
	@grep '^FAIL' $(FLOW_DIR)/check_fault.log
	@echo "the faulty floorplan failed, as it must"

# A constraint that matches nothing must stop the floorplan, and a macro
# supply pin left off its net must stop the power grid.
flow-faults: check-floorplan-fault $(SYNTH_NETLIST)
	rm -rf $(FLOW_DIR)/fault_sdc $(FLOW_DIR)/fault_supply
	mkdir -p $(FLOW_DIR)/fault_sdc $(FLOW_DIR)/fault_supply
	if $(FLOW_ENV) FLOW_BUILD=$(FLOW_DIR)/fault_sdc FLOW_SDC=tests/cases/unmatched_constraint.sdc \
	   $(call layout_run,flow/floorplan.tcl,$(FLOW_DIR)/fault_sdc/floorplan.log); then \
	  echo "an unmatched constraint passed"; exit 1; fi
	grep 'match nothing' $(FLOW_DIR)/fault_sdc/floorplan.log
	if $(FLOW_ENV) FLOW_BUILD=$(FLOW_DIR)/fault_supply FLOW_OVERRIDES=tests/cases/supply_open_settings.tcl \
	   sh -c '$(call layout_run,flow/floorplan.tcl,$(FLOW_DIR)/fault_supply/floorplan.log) && \
	          $(call layout_run,flow/scan_replace.tcl,$(FLOW_DIR)/fault_supply/scan_replace.log) && \
	          $(call layout_run,flow/pdn.tcl,$(FLOW_DIR)/fault_supply/pdn.log)'; then \
	  echo "an open supply pin passed"; exit 1; fi
	grep 'not on their supply net' $(FLOW_DIR)/fault_supply/pdn.log
	@echo "both faulty runs stopped, as they must"

# TIMING BY MODE
# Each mode of the constraints is timed on a saved stage, in a session of its own.
$(FLOW_DIR)/%.modes.rpt: $(FLOW_DIR)/%.db flow/timing.tcl $(FLOW_COMMON) $(SDC_FILES)
	rm -f $@
	for mode in func shift; do \
	  $(FLOW_ENV) FLOW_STAGE=$* SIGNOFF_MODE=$$mode \
	    $(call layout_run,flow/timing.tcl,$(FLOW_DIR)/timing_$*_$$mode.log) \
	    || { tail -20 $(FLOW_DIR)/timing_$*_$$mode.log; exit 1; }; \
	done
	cat $(FLOW_DIR)/$*_func.timing.rpt > $@.new
	tail -n +2 $(FLOW_DIR)/$*_shift.timing.rpt >> $@.new
	mv $@.new $@
	@cat $@

# PICTURE
$(FLOW_DIR)/6_resize.png: $(FLOW_DIR)/6_resize.db flow/image.tcl
	FLOW_BUILD=$(FLOW_DIR) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/image.tcl > $(FLOW_DIR)/image.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/image.log; exit 1; }

# TARGETS
floorplan: $(FLOW_DIR)/3_pdn.db
place: $(FLOW_DIR)/5_stitch.db
resize: $(FLOW_DIR)/6_resize.db
flow-check: $(FLOW_DIR)/check.pass
flow-image: $(FLOW_DIR)/6_resize.png
flow-modes: $(FLOW_DIR)/6_resize.modes.rpt
flow: resize flow-check flow-image flow-modes
	@cat $(FLOW_DIR)/*.time

FLOW_TARGETS := flow
FLOW_NETLISTS := 6_resize
EARLY_INPUT := $(FLOW_DIR)/6_resize.def

.PHONY: floorplan place resize flow-check flow-image flow-modes flow check-floorplan-fault flow-faults
