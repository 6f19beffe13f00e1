include tools/flow_tools.mk

OPENROAD ?= openroad

FLOW_COMMON := flow/settings.tcl flow/common.tcl tools/flow_tools.mk $(FLOW_HOOKS)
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

$(FLOW_DIR)/6_resize.db $(FLOW_DIR)/6_resize.v $(FLOW_DIR)/6_resize.def &: $(FLOW_DIR)/5_stitch.db flow/resize.tcl $(FLOW_COMMON)
	$(call flow_stage,resize)

# LAYOUT STAGES
$(FLOW_DIR)/7_cts.db $(FLOW_DIR)/7_cts.v &: $(FLOW_DIR)/6_resize.db flow/cts.tcl flow/clock_report.tcl \
    scripts/macro_clock_lead.tcl $(FLOW_COMMON)
	$(call flow_stage,cts)

$(FLOW_DIR)/8_grt.db $(FLOW_DIR)/8_grt.v &: $(FLOW_DIR)/7_cts.db flow/grt.tcl flow/channel_report.tcl $(FLOW_COMMON)
	$(call flow_stage,grt)

$(FLOW_DIR)/9_route.db $(FLOW_DIR)/9_route.def $(FLOW_DIR)/9_route.v &: $(FLOW_DIR)/8_grt.db flow/route.tcl \
    flow/clock_report.tcl $(FLOW_COMMON)
	$(call flow_stage,route)

# GDS
# The routed DEF with the kit's layouts of the cells and SRAMs.
KLAYOUT ?= klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
            $(foreach cell,$(MACRO_CELLS),$(KIT_DIR)/sg13g2_sram/lef/$(cell).lef)
GDS_CELLS := $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
             $(foreach cell,$(MACRO_CELLS),$(KIT_DIR)/sg13g2_sram/gds/$(cell).gds)

$(FLOW_DIR)/9_route.gds: $(FLOW_DIR)/9_route.def flow/gds.py
	rm -f $@
	$(KLAYOUT) -zz -rd def_file=$< -rd gds_file=$@ -rd top=$(DESIGN_TOP) \
	  -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files='$(GDS_LEFS)' -rd cell_gds='$(GDS_CELLS)' -r flow/gds.py > $(FLOW_DIR)/gds.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	@tail -1 $(FLOW_DIR)/gds.log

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
	@grep -q 'clock tied off but is no spare cell' $(FLOW_DIR)/check_fault.log
	@grep -q 'has a clock that is not tied off' $(FLOW_DIR)/check_fault.log
	@echo "the faulty floorplan failed, as it must"

# A congestion report with an entry cut short must stop the channel report,
# which runs here on a block of the macros and track grids alone.
channel-report-fault:
	rm -rf $(FLOW_DIR)/fault_channels
	mkdir -p $(FLOW_DIR)/fault_channels
	cp tests/cases/grt_congestion_unreadable.rpt $(FLOW_DIR)/fault_channels/grt_congestion.rpt
	touch $(FLOW_DIR)/fault_channels/grt_segments.txt
	if FLOW_BUILD=$(FLOW_DIR)/fault_channels $(OPENROAD) -no_init -exit tests/cases/channel_report_block.tcl \
	   > $(FLOW_DIR)/fault_channels/channel_report.log 2>&1; then \
	  cat $(FLOW_DIR)/fault_channels/channel_report.log; echo "an unreadable congestion entry passed"; exit 1; fi
	grep 'unreadable line 8 ' $(FLOW_DIR)/fault_channels/channel_report.log
	@echo "the channel report stopped, as it must"

# A constraint that matches nothing must stop the floorplan, and a macro
# supply pin left off its net must stop the power grid.
flow-faults: check-floorplan-fault channel-report-fault $(SYNTH_NETLIST)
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
# Every mode at every corner, on a saved stage.
$(FLOW_DIR)/%.modes.rpt: $(FLOW_DIR)/%.db flow/timing.tcl $(FLOW_COMMON) $(SDC_FILES)
	rm -f $@
	$(FLOW_ENV) FLOW_STAGE=$* $(call layout_run,flow/timing.tcl,$(FLOW_DIR)/timing_$*.log) \
	  || { rm -f $@; tail -20 $(FLOW_DIR)/timing_$*.log; exit 1; }

# PICTURE
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.def flow/image.tcl
	FLOW_BUILD=$(FLOW_DIR) FLOW_IMAGE_STAGE=$* QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/image.tcl > $(FLOW_DIR)/image_$*.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/image_$*.log; exit 1; }

# SPARE CELL PICTURE
# The GUI drops the exit status, so the run is judged by its picture.
$(FLOW_DIR)/%_spares.png: $(FLOW_DIR)/%.def flow/spare_image.tcl
	rm -f $@
	FLOW_BUILD=$(FLOW_DIR) FLOW_IMAGE_STAGE=$* QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_init -exit flow/spare_image.tcl > $(FLOW_DIR)/spare_image_$*.log 2>&1; \
	  test -s $@ || { tail -20 $(FLOW_DIR)/spare_image_$*.log; exit 1; }
	@grep 'spare cells highlighted' $(FLOW_DIR)/spare_image_$*.log

spare-picture: $(FLOW_DIR)/9_route_spares.png

# CONGESTION PICTURE
# A global route of the global-route stage's DEF in OpenROAD, drawn as its congestion heat map, with the
# gcells over capacity in the flow's own route as markers.
$(FLOW_DIR)/8_grt_congestion.png: $(FLOW_DIR)/8_grt.def flow/congestion_image.tcl
	IMAGE_DEF=$(FLOW_DIR)/8_grt.def IMAGE_CSV=$(FLOW_DIR)/8_grt_congestion.csv \
	IMAGE_MARKERS=$(FLOW_DIR)/grt_congestion.rpt IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_init -exit flow/congestion_image.tcl > $(FLOW_DIR)/congestion_image.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/congestion_image.log; exit 1; }

congestion-picture: $(FLOW_DIR)/8_grt_congestion.png
	convert $< -strip -colors 64 PNG8:doc/congestion_after.png

# TARGETS
floorplan: $(FLOW_DIR)/3_pdn.db
place: $(FLOW_DIR)/5_stitch.db
resize: $(FLOW_DIR)/6_resize.db
flow-check: $(FLOW_DIR)/check.pass
flow-image: $(FLOW_DIR)/6_resize.png
flow-modes: $(FLOW_DIR)/6_resize.modes.rpt
flow: resize flow-check flow-image flow-modes
	@cat $(FLOW_DIR)/*.time

cts: $(FLOW_DIR)/7_cts.db
grt: $(FLOW_DIR)/8_grt.db
route: $(FLOW_DIR)/9_route.db
layout: $(FLOW_DIR)/9_route.gds $(FLOW_DIR)/9_route.png $(FLOW_DIR)/9_route.modes.rpt
	@cat $(FLOW_DIR)/*.time

FLOW_TARGETS := flow
FLOW_NETLISTS := 6_resize
EARLY_INPUT := $(FLOW_DIR)/6_resize.def

.PHONY: floorplan place resize cts grt route layout flow-check flow-image flow-modes flow check-floorplan-fault flow-faults congestion-picture \
        channel-report-fault spare-picture
