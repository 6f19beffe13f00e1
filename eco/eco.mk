# KIT UPDATE AND ECO
ECO_DIR := build/eco
ECO_KIT := $(ECO_DIR)/kit
ECO_CONFIG := signoff/$(DESIGN_TOP)_eco.toml
ECO_LEFS := $(abspath $(ECO_KIT))/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
            $(foreach cell,$(MACRO_CELLS),$(KIT_DIR)/sg13g2_sram/lef/$(cell).lef)

# KIT COPY
$(ECO_KIT)/layer_caps.tcl: eco/kit_update.py
	@mkdir -p $(ECO_DIR)
	python3 eco/kit_update.py $(ECO_KIT) | tee $(ECO_DIR)/kit_update.log
	python3 eco/kit_update.py --check $(ECO_KIT)

kit-update: $(ECO_KIT)/layer_caps.tcl

# A copy with one layer left at its old capacitance and the fast Liberty
# restored must fail the check.
kit-check-fault: $(ECO_KIT)/layer_caps.tcl
	rm -rf $(ECO_DIR)/kit_fault
	cp -r $(ECO_KIT) $(ECO_DIR)/kit_fault
	sed -i '0,/CPERSQDIST/s/CPERSQDIST [^ ;]*/CPERSQDIST 3.49E-05/' $(ECO_DIR)/kit_fault/sg13g2_tech.lef
	cp $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ECO_DIR)/kit_fault/
	if python3 eco/kit_update.py --check $(ECO_DIR)/kit_fault; then echo "the faulty kit passed"; exit 1; fi
	@echo "the faulty kit failed, as it must"

# ECO ROUND
# The session works on a copy, so the frozen database stays as make built it.
$(ECO_DIR)/9_route.db: $(FLOW_DIR)/9_route.db
	@mkdir -p $(ECO_DIR)
	cp $< $@

$(ECO_DIR)/eco.db $(ECO_DIR)/eco.def $(ECO_DIR)/eco.v &: $(ECO_DIR)/9_route.db $(ECO_KIT)/layer_caps.tcl \
    eco/eco.tcl $(FLOW_COMMON) $(SDC_FILES)
	@start=$$(date +%s); \
	ECO_KIT=$(ECO_KIT) ECO_BUILD=$(ECO_DIR) $(FLOW_ENV) $(call layout_run,eco/eco.tcl,$(ECO_DIR)/eco.log) \
	  || { tail -20 $(ECO_DIR)/eco.log; exit 1; }; \
	echo "eco $$(( $$(date +%s) - start )) s" | tee $(ECO_DIR)/eco.time
	@cat $(ECO_DIR)/eco_checks.rpt

$(ECO_DIR)/eco.gds: $(ECO_DIR)/eco.def flow/gds.py
	rm -f $@
	$(KLAYOUT) -zz -rd def_file=$< -rd gds_file=$@ -rd top=$(DESIGN_TOP) \
	  -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files='$(ECO_LEFS)' -rd cell_gds='$(GDS_CELLS)' -r flow/gds.py > $(ECO_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	@tail -1 $(ECO_DIR)/gds.log

eco: $(ECO_DIR)/eco.gds

# SYNTHESIS ON THE UPDATED KIT
# The frozen netlist holds cells that the updated Liberty no longer has, so the
# ECO's sign-off takes the same RTL synthesized without them as its reference.
ECO_SYNTH_DIR := $(ECO_DIR)/synth

eco-synth: $(ECO_KIT)/layer_caps.tcl
	$(MAKE) synth SYNTH_DIR=$(ECO_SYNTH_DIR) KIT_UPDATE_CELLS=1 \
	  CELL_LIB=$(ECO_KIT)/sg13g2_stdcell_slow_1p08V_125C.lib TECH_LEF=$(ECO_KIT)/sg13g2_tech.lef

eco-signoff: $(ECO_DIR)/eco.gds eco-synth
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) -j $(TOOL_THREADS) --out $(ECO_DIR)/signoff

.PHONY: kit-update kit-check-fault eco eco-synth eco-signoff
