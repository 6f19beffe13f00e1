# HAND-OFF VIEWS
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 2
HANDOFF_MODEL_SDC := $(HANDOFF_DIR)/model.sdc
HANDOFF_SCRIPTS := flow/handoff.tcl flow/handoff.mk flow/common.tcl flow/settings.tcl $(FLOW_HOOKS)

# The timing models are written from a copy of the constraints whose clock
# ports have no driving cell, since write_timing_model counts that driver into
# every arc. Data inputs keep theirs.
$(HANDOFF_MODEL_SDC): $(SDC_FILES) flow/handoff.mk
	@mkdir -p $(@D)
	sed '/^set_driving_cell/s/\[all_inputs\]$$/[all_inputs -no_clocks]/' $< > $@
	@grep -q '^set_driving_cell .*\[all_inputs -no_clocks\]$$' $@ \
	  || { rm -f $@; echo "no set_driving_cell on [all_inputs] in $<"; exit 1; }

# The databases are taken as they stand, by content, so the hand-off never
# rebuilds a layout that sign-off is reading.
# $(1) view set, $(2) routed database, $(3) netlist, $(4) GDS, $(5) kit copy or empty
define handoff_views
$(HANDOFF_DIR)/$(1)/inputs.sha256: FORCE
	@$$(call content_stamp,$(2) $(3) $(4) $(SDC_FILES) $(HANDOFF_SCRIPTS) $(if $(5),$(wildcard $(5)/*)),$(5) $(HANDOFF_THREADS))

$(HANDOFF_DIR)/$(1)/$(DESIGN_TOP).gds: $(HANDOFF_DIR)/$(1)/inputs.sha256
	cp $(4) $$@

$(HANDOFF_DIR)/$(1)/$(DESIGN_TOP).v: $(HANDOFF_DIR)/$(1)/inputs.sha256
	cp $(3) $$@

$(HANDOFF_DIR)/$(1)/$(DESIGN_TOP)_%.lib $(HANDOFF_DIR)/$(1)/$(DESIGN_TOP)_%.spef: \
    $(HANDOFF_DIR)/$(1)/inputs.sha256 $(HANDOFF_MODEL_SDC)
	@start=$$$$(date +%s); \
	HANDOFF_STEP=corner HANDOFF_CORNER=$$* HANDOFF_DB=$(2) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_KIT=$(5) \
	FLOW_SDC=$(HANDOFF_MODEL_SDC) FLOW_THREADS=$(HANDOFF_THREADS) \
	  $$(call layout_run,flow/handoff.tcl,$(HANDOFF_DIR)/$(1)/corner_$$*.log) \
	  || { tail -20 $(HANDOFF_DIR)/$(1)/corner_$$*.log; exit 1; }; \
	echo "$(1) $$* $$$$(( $$$$(date +%s) - start )) s" | tee $(HANDOFF_DIR)/$(1)/corner_$$*.time

$(HANDOFF_DIR)/$(1)/$(DESIGN_TOP).lef $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(DESIGN_TOP)_$(mode).sdc) &: \
    $(HANDOFF_DIR)/$(1)/inputs.sha256 $(HANDOFF_DIR)/$(1)/$(DESIGN_TOP)_slow.spef
	@start=$$$$(date +%s); \
	HANDOFF_STEP=block HANDOFF_DB=$(2) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_KIT=$(5) \
	FLOW_SDC=$(firstword $(SDC_FILES)) FLOW_THREADS=$(HANDOFF_THREADS) \
	  $$(call layout_run,flow/handoff.tcl,$(HANDOFF_DIR)/$(1)/block.log) \
	  || { tail -20 $(HANDOFF_DIR)/$(1)/block.log; exit 1; }; \
	echo "$(1) block $$$$(( $$$$(date +%s) - start )) s" | tee $(HANDOFF_DIR)/$(1)/block.time

$(HANDOFF_DIR)/$(1)/$(DESIGN_TOP)_scan.txt: $(HANDOFF_DIR)/$(1)/inputs.sha256
	@HANDOFF_STEP=scan HANDOFF_DB=$(2) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_KIT=$(5) FLOW_THREADS=$(HANDOFF_THREADS) \
	  $$(call layout_run,flow/handoff.tcl,$(HANDOFF_DIR)/$(1)/scan.log) \
	  || { rm -f $$@; tail -20 $(HANDOFF_DIR)/$(1)/scan.log; exit 1; }
	@grep -E '^(chain|described) ' $(HANDOFF_DIR)/$(1)/scan.log

handoff-$(1): $(addprefix $(HANDOFF_DIR)/$(1)/$(DESIGN_TOP),.gds .v .lef _scan.txt \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
	@cd $(HANDOFF_DIR)/$(1) && ls -l $$(notdir $$^)
endef

$(eval $(call handoff_views,frozen,$(FLOW_DIR)/9_route.db,$(FLOW_DIR)/9_route.v,$(FLOW_DIR)/9_route.gds,))
$(eval $(call handoff_views,eco,$(ECO_DIR)/eco.db,$(ECO_DIR)/eco.v,$(ECO_DIR)/eco.gds,$(ECO_KIT)))

.PRECIOUS: $(HANDOFF_DIR)/%.lib $(HANDOFF_DIR)/%.spef $(HANDOFF_DIR)/%/inputs.sha256

handoff: handoff-frozen handoff-eco

# SPARE CELLS
# Every spare of each set with its place, for metal-only changes on that database. After a patch, the
# list of the spares it used leaves them out.
SPARE_LIST_DB_frozen ?= $(FLOW_DIR)/9_route.db
SPARE_LIST_DB_eco ?= $(ECO_DIR)/eco.db
SPARE_USED_frozen ?=
SPARE_USED_eco ?=

# The list is stamped by its own inputs, since its database and used spares can be set apart from the views.
$(HANDOFF_DIR)/%/spares.sha256: FORCE
	@$(call content_stamp,$(SPARE_LIST_DB_$*) $(SPARE_USED_$*) flow/spare_list.tcl flow/settings.tcl,$(SPARE_USED_$*))

$(HANDOFF_DIR)/%/$(DESIGN_TOP)_spares.csv: $(HANDOFF_DIR)/%/spares.sha256 flow/spare_list.tcl
	@HANDOFF_DB=$(SPARE_LIST_DB_$*) SPARE_USED=$(SPARE_USED_$*) SPARE_LIST=$@ \
	  $(call layout_run,flow/spare_list.tcl,$(HANDOFF_DIR)/$*/spares.log) \
	  || { rm -f $@; tail -20 $(HANDOFF_DIR)/$*/spares.log; exit 1; }
	@tail -1 $(HANDOFF_DIR)/$*/spares.log

.PRECIOUS: $(HANDOFF_DIR)/%/spares.sha256

handoff-spares: $(foreach set,frozen eco,$(HANDOFF_DIR)/$(set)/$(DESIGN_TOP)_spares.csv)
handoff: handoff-spares

.PHONY: handoff-spares

# TIMING MODEL CHECK
# The slow model of each set, at a top of its own, must time every drop-bus and request input within
# 2% of the period (a slack's tolerance in the sign-off record) of the slack that the set's sign-off
# run reads on the block. It needs that run's timing report.
MODEL_CHECK_TOLERANCE := 0.147
model_check = @test -f $(2) || { echo 'FAIL timing model: no sign-off timing report $(2)'; exit 1; }; \
	CHECK_LIB=$(HANDOFF_DIR)/$(1)/$(DESIGN_TOP)_slow.lib CHECK_NETLIST=$(HANDOFF_DIR)/$(1)/$(DESIGN_TOP).v \
	CHECK_BLOCK_TSV=$(2) CHECK_OUT=$(HANDOFF_DIR)/$(1)/model_check CHECK_TOLERANCE=$(MODEL_CHECK_TOLERANCE) \
	CHECK_PERIOD=7.348 CHECK_INPUT_DELAY=3.0 $(3) sta -no_init -exit scripts/handoff_model_check.tcl \
	  > $(HANDOFF_DIR)/$(1)/model_check.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(HANDOFF_DIR)/$(1)/model_check.log; test $$status -eq 0

SIGNOFF_TIMING_TSV = timing/func/slow_1p08V_125C/sta.tsv
MODEL_CHECK_FROZEN_TSV ?= $(SIGNOFF_OUT)/$(DESIGN_TOP)/$(SIGNOFF_TIMING_TSV)
MODEL_CHECK_ECO_TSV ?= $(ECO_DIR)/signoff/$(SIGNOFF_TIMING_TSV)

check-timing-model: handoff
	$(call model_check,frozen,$(MODEL_CHECK_FROZEN_TSV),)
	$(call model_check,eco,$(MODEL_CHECK_ECO_TSV),CHECK_CELL_LIB=$(ECO_KIT)/sg13g2_stdcell_slow_1p08V_125C.lib)

# The fast model, and the slow one with its clock 0.20 ns early, judged against the slow sign-off
# figures must fail.
check-timing-model-fault: handoff-frozen
	@test -f $(MODEL_CHECK_FROZEN_TSV) || { echo 'FAIL timing model: no sign-off timing report'; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/model_check_fault
	$(TCLSH) tests/cases/timing_model_early_clock.tcl $(HANDOFF_DIR)/frozen/$(DESIGN_TOP)_slow.lib \
	  $(HANDOFF_DIR)/model_check_fault/early_clock.lib
	@for model in $(HANDOFF_DIR)/frozen/$(DESIGN_TOP)_fast.lib $(HANDOFF_DIR)/model_check_fault/early_clock.lib; do \
	  log=$(HANDOFF_DIR)/model_check_fault/$$(basename $$model .lib).log; \
	  if CHECK_LIB=$$model CHECK_NETLIST=$(HANDOFF_DIR)/frozen/$(DESIGN_TOP).v \
	    CHECK_BLOCK_TSV=$(MODEL_CHECK_FROZEN_TSV) CHECK_OUT=$(HANDOFF_DIR)/model_check_fault \
	    CHECK_TOLERANCE=$(MODEL_CHECK_TOLERANCE) CHECK_PERIOD=7.348 CHECK_INPUT_DELAY=3.0 \
	    sta -no_init -exit scripts/handoff_model_check.tcl > $$log 2>&1; then \
	    echo "FAIL timing model fault: $$(basename $$model) passed against the slow figures"; exit 1; fi; \
	  grep '^FAIL' $$log || { cat $$log; exit 1; }; \
	done

.PHONY: check-timing-model check-timing-model-fault

# SCAN CHAIN CHECK
# Each set's description against a shift simulation of the set's netlist. Every chain must carry the
# stream after exactly its described length, and every described flop and lockup latch must hold the
# bit of its position over the last 16 shift cycles.
scan_description_check = $(OWN_PYTHON) scripts/scan_shift.py --netlist $(HANDOFF_DIR)/$(1)/$(DESIGN_TOP).v \
	--description $(2) --out $(3) --simulator '$(OWN_SIMULATOR)'

check-scan-description: $(foreach set,frozen eco,$(addprefix $(HANDOFF_DIR)/$(set)/$(DESIGN_TOP),.v _scan.txt))
	$(call scan_description_check,frozen,$(HANDOFF_DIR)/frozen/$(DESIGN_TOP)_scan.txt,$(HANDOFF_DIR)/frozen/scan_check)
	$(call scan_description_check,eco,$(HANDOFF_DIR)/eco/$(DESIGN_TOP)_scan.txt,$(HANDOFF_DIR)/eco/scan_check)

# Two neighbouring flops traded, and a flop moved into the next chain, must each fail in the simulation.
SCAN_DESCRIPTION_FAULTS := swapped length

check-scan-description-fault: $(addprefix $(HANDOFF_DIR)/frozen/$(DESIGN_TOP),.v _scan.txt)
	@mkdir -p $(HANDOFF_DIR)/scan_check_fault
	@for fault in $(SCAN_DESCRIPTION_FAULTS); do \
	  out=$(HANDOFF_DIR)/scan_check_fault/$$fault; \
	  $(TCLSH) tests/cases/scan_description_$$fault.tcl $(HANDOFF_DIR)/frozen/$(DESIGN_TOP)_scan.txt $$out.txt || exit 1; \
	  if $(call scan_description_check,frozen,$$out.txt,$$out) > $$out.log 2>&1; then \
	    cat $$out.log; echo "FAIL scan description fault: the $$fault description passed"; exit 1; fi; \
	  grep -E '^FAIL scan shift: [0-9]+ of [0-9]+ chains wrong' $$out.log || { cat $$out.log; exit 1; }; \
	done

.PHONY: check-scan-description check-scan-description-fault

.PHONY: handoff handoff-frozen handoff-eco
