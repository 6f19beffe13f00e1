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

handoff-$(1): $(addprefix $(HANDOFF_DIR)/$(1)/$(DESIGN_TOP),.gds .v .lef \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
	@cd $(HANDOFF_DIR)/$(1) && ls -l $$(notdir $$^)
endef

$(eval $(call handoff_views,frozen,$(FLOW_DIR)/9_route.db,$(FLOW_DIR)/9_route.v,$(FLOW_DIR)/9_route.gds,))
$(eval $(call handoff_views,eco,$(ECO_DIR)/eco.db,$(ECO_DIR)/eco.v,$(ECO_DIR)/eco.gds,$(ECO_KIT)))

.PRECIOUS: $(HANDOFF_DIR)/%.lib $(HANDOFF_DIR)/%.spef $(HANDOFF_DIR)/%/inputs.sha256

handoff: handoff-frozen handoff-eco

.PHONY: handoff handoff-frozen handoff-eco
