# METAL-ONLY PATCH
# The fixed RTL is synthesized for each kit. Both netlists are simulated from the same random register
# values, and the changed registers' cones in the release 1.2 netlist get the substitutions that give
# them the resynthesized next states, each a net of the cone and-ed or or-ed with one new input. These
# are made on the nearest spare cells of the release 1.2 routed database, and only the nets that the
# edit touches are routed again.
PATCH_DIR := build/patch
PATCH_SETS := frozen eco
# Each substitution takes the reading flag of the one DS1 that its end points belong to, on a net at most
# eight gates from the registers where one serves, since the decode's late side has no slack for a gate.
PATCH_ANCHOR := \u_laneLANE.reading[INDEX]
PATCH_EARLY_LEVEL := 8
# Input pins that stay on their nets. The inverter's input lies between two pins of the same net, with no
# room for an access of another net at Metal1 spacing.
PATCH_KEEP_LOADS := u_lane2._4618_/A
# Nets that take no substitution, by set
PATCH_AVOID_SOURCES_frozen :=
PATCH_AVOID_SOURCES_eco :=
# Nets routed again with the patch, since their held wiring leaves a moved load's pin no access (the NOR2
# of DS1 24's pointer gate in lane 1)
PATCH_EXTRA_TOUCHED := u_lane1._1250_
# um from a patch gate to the centre of its loads. The gates sit on the early side of the decode, so a
# longer wire costs no slack.
PATCH_MAX_DISTANCE := 300

# Scripts that shape the plan and the route; the timing and finishing scripts are prerequisites of their
# own steps.
PATCH_SCRIPTS := patch/patch.mk patch/route.mk $(PATCH_ROUTE_SCRIPTS) patch/netsim.py patch/find_patch.py \
                 patch/plan_patch.py patch/edit.tcl $(FLOW_COMMON)

# SETUP REPAIR
# Drivers whose nets get a spare buffer beside them, for setup, by set. None is needed.
PATCH_BUFFERS_frozen :=
PATCH_BUFFERS_eco :=
# Nets that the patch gates read through a spare buffer beside their driver, by set, so that the nets keep
# their own load. On the updated kit: the reading flags of lane 1's DS1 18 and 19 (_0357_, _0358_) and
# three inverted reading flags, whose single-strength drivers lie above lane 1's accumulator store, while
# their patch gates lie below it; their branches round the store slowed the arbiter's paths to fetch_ds1.
PATCH_SPLIT_frozen :=
PATCH_SPLIT_eco := _0357_ u_lane1._0562_ _0358_ u_lane1._0578_ u_lane1._0573_

# The patch takes the spares nearest to its logic, the one buffer of a group too, so every kind need not
# stay within the base's reach of every site; the record gives the reach left.
PATCH_REACH := 0

# A spare across a macro from a cell that it joins is reached only round the macro: lane 1's accumulator
# store lies between its reading flags and its fetch decode, and the nearest spares to the decode's NAND2
# gates lie above it, which gave their nets branches of a millimetre on the updated kit.
PATCH_MACRO_REACH := $(foreach cell,$(MACRO_CELLS),--macro-lef $(KIT_DIR)/sg13g2_sram/lef/$(cell).lef)

# Choice of spares, by set. One more gate beside the logic is worth 60 um of distance. On the updated kit
# the arbiter's paths have less slack, so a gate that reads a single-strength cell's net stands beside that
# cell where a spare is free there.
PATCH_PLAN_OPTIONS_frozen := --gate-um 60
PATCH_PLAN_OPTIONS_eco := --gate-um 0 --near-weak-driver $(PATCH_MACRO_REACH)

# Spares whose input pins lie under a clock wire or next to a tie of the base, so that the router finds no
# access without a short or a spacing fault
PATCH_AVOID_frozen := spare_g02_06_and2_1 spare_g12_06_and2_1 spare_g15_08_or2_1 spare_g10_02_nor2_1 spare_g10_02_nor2_2 spare_g03_05_or2_1 spare_g12_06_nor2_1 spare_g12_06_nor2_2
PATCH_AVOID_eco := spare_g02_06_and2_1 spare_g12_06_and2_1 spare_g15_08_or2_1 spare_g10_02_nor2_1 spare_g10_02_nor2_2 spare_g03_05_or2_1 spare_g12_06_nor2_1 spare_g12_06_nor2_2
# Reading flags, or their inverted copies, whose nets routed again meet a neighbour at their own pins, so
# a patch gate reads the other polarity
PATCH_AVOID_NETS := _0341_ _0062_ u_lane2._0419_ u_lane2._0449_ _0057_ net50564
# Reading flags whose nets, routed again with the patch gates' inputs, came out over the 300 fF limit: DS1 18
# and 25 of lane 2 and DS1 26 of lane 1. Their gates read the inverted copy instead.
PATCH_AVOID_NETS_frozen := _0217_ _0365_ _0224_
PATCH_AVOID_NETS_eco :=

PATCH_DB_frozen = $(BASE_FROZEN_DB)
PATCH_DEF_frozen = $(BASE_FROZEN_DEF)
PATCH_V_frozen = $(BASE_FROZEN_V)
PATCH_SYNTH_frozen = $(SYNTH_NETLIST)
PATCH_LIB_frozen = $(CELL_LIB)
PATCH_LEFS_frozen = $(GDS_LEFS)
PATCH_KIT_frozen =

PATCH_DB_eco = $(BASE_ECO_DB)
PATCH_DEF_eco = $(BASE_ECO_DEF)
PATCH_V_eco = $(BASE_ECO_V)
PATCH_SYNTH_eco = $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
PATCH_LIB_eco = $(ECO_KIT)/sg13g2_stdcell_slow_1p08V_125C.lib
PATCH_LEFS_eco = $(ECO_LEFS)
PATCH_KIT_eco = $(ECO_KIT)

# $(1) set
define patch_set
$(PATCH_DIR)/$(1)/inputs.sha256: $(BASE_DIR)/checked FORCE
	@$$(call content_stamp,$(BASE_DIR)/checked $(PATCH_SYNTH_$(1)) $(PATCH_LIB_$(1)) patch/netsim.py patch/find_patch.py,$(1) $(PATCH_KEEP_LOADS) $(PATCH_ANCHOR) $(PATCH_EARLY_LEVEL) $(PATCH_AVOID_SOURCES_$(1)))

$(PATCH_DIR)/$(1)/plan.sha256: $(PATCH_DIR)/$(1)/inputs.sha256 FORCE
	@$$(call content_stamp,$(PATCH_DIR)/$(1)/inputs.sha256 $(PATCH_SCRIPTS),$(1) $(TOOL_THREADS) $(PATCH_BUFFERS_$(1)) $(PATCH_AVOID_$(1)) $(PATCH_AVOID_NETS) $(PATCH_AVOID_NETS_$(1)) $(PATCH_SPLIT_$(1)) $(PATCH_REACH) $(PATCH_MAX_DISTANCE) $(PATCH_PLAN_OPTIONS_$(1)) $(PATCH_EXTRA_TOUCHED))

# SUBSTITUTIONS
$(PATCH_DIR)/$(1)/found.json: $(PATCH_DIR)/$(1)/inputs.sha256
	python3 patch/find_patch.py --base $(PATCH_V_$(1)) --new $(PATCH_SYNTH_$(1)) --lib $(PATCH_LIB_$(1)) \
	  --index-anchor '$(PATCH_ANCHOR)' --early-level $(PATCH_EARLY_LEVEL) $(addprefix --keep-load ,$(PATCH_KEEP_LOADS)) \
	  $(foreach net,$(PATCH_AVOID_SOURCES_$(1)),--avoid-net '$(net)') --ignore 'port/scan_out' --constant scan_en=0 --constant scan_mode=0 \
	  --out $$@ > $(PATCH_DIR)/$(1)/found.log 2>&1 || { cat $(PATCH_DIR)/$(1)/found.log; rm -f $$@; exit 1; }
	@cat $(PATCH_DIR)/$(1)/found.log

$(PATCH_DIR)/$(1)/plan.tcl: $(PATCH_DIR)/$(1)/found.json $(PATCH_DIR)/$(1)/plan.sha256
	set -o pipefail; python3 patch/plan_patch.py --found $$< --def $(PATCH_DEF_$(1)) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach pin,$(PATCH_BUFFERS_$(1)),--buffer '$(pin)') $(addprefix --split ,$(PATCH_SPLIT_$(1))) $(addprefix --avoid ,$(PATCH_AVOID_$(1))) \
	  $(addprefix --avoid-net ,$(PATCH_AVOID_NETS) $(PATCH_AVOID_NETS_$(1))) --reach $(PATCH_REACH) \
	  --max-distance $(PATCH_MAX_DISTANCE) $(PATCH_PLAN_OPTIONS_$(1)) \
	  --out $(PATCH_DIR)/$(1)/plan.json \
	  | tee $(PATCH_DIR)/$(1)/plan.log
	python3 -c 'import json, sys; print("\n".join(e["spare"] for e in json.load(open(sys.argv[1]))))' \
	  $(PATCH_DIR)/$(1)/plan.json > $(PATCH_DIR)/$(1)/used_spares.txt

# CONNECTIVITY
$(PATCH_DIR)/$(1)/edit.def: $(PATCH_DIR)/$(1)/plan.tcl
	PATCH_PLAN=$$< PATCH_BASE_DB=$(PATCH_DB_$(1)) PATCH_EXTRA='$(PATCH_EXTRA_TOUCHED)' PATCH_TOUCHED=$(PATCH_DIR)/$(1)/touched.txt PATCH_EDIT_DEF=$$@ \
	  $(call layout_run,patch/edit.tcl,$(PATCH_DIR)/$(1)/edit.log) || { tail -20 $(PATCH_DIR)/$(1)/edit.log; exit 1; }
	@grep '^patch:' $(PATCH_DIR)/$(1)/edit.log

# ROUTING OF THE TOUCHED NETS
$(PATCH_DIR)/$(1)/patched.def: $(PATCH_DIR)/$(1)/edit.def
	$$(call patch_route,$(PATCH_DEF_$(1)),$$<,$(PATCH_DIR)/$(1)/touched.txt,$$@)

$(PATCH_DIR)/$(1)/patched.def: PATCH_LEFS = $(PATCH_LEFS_$(1))

$(PATCH_DIR)/$(1)/patched.db $(PATCH_DIR)/$(1)/patched.v &: $(PATCH_DIR)/$(1)/patched.def patch/finish.tcl
	PATCH_DIR=$(PATCH_DIR)/$(1) ECO_KIT=$(PATCH_KIT_$(1)) FLOW_BUILD=$(PATCH_DIR)/$(1) FLOW_THREADS=$(TOOL_THREADS) \
	  $(call layout_run,patch/finish.tcl,$(PATCH_DIR)/$(1)/finish.log) || { tail -20 $(PATCH_DIR)/$(1)/finish.log; exit 1; }

# TIMING
# The patch and the base, timed alike with each corner's capacitance scaled as sign-off scales it.
$(PATCH_DIR)/$(1)/patched.timing.rpt: $(PATCH_DIR)/$(1)/patched.db patch/timing.tcl patch/scale_spef.py
	cp $(PATCH_DB_$(1)) $(PATCH_DIR)/$(1)/base.db
	python3 -c 'import json, sys; print("\n".join(sorted({e["output"] for e in json.load(open(sys.argv[1]))} | {l[2] for e in json.load(open(sys.argv[1])) for l in e["loads"]})))' \
	  $(PATCH_DIR)/$(1)/plan.json > $(PATCH_DIR)/$(1)/patch_nets.txt
	PATCH_DIR=$(PATCH_DIR)/$(1) PATCH_STAGE=base PATCH_NETS=$(PATCH_DIR)/$(1)/patch_nets.txt ECO_KIT=$(PATCH_KIT_$(1)) \
	  FLOW_BUILD=$(PATCH_DIR)/$(1) FLOW_THREADS=$(TOOL_THREADS) \
	  $(call layout_run,patch/timing.tcl,$(PATCH_DIR)/$(1)/base_timing.log) || { tail -20 $(PATCH_DIR)/$(1)/base_timing.log; exit 1; }
	PATCH_DIR=$(PATCH_DIR)/$(1) PATCH_STAGE=patched PATCH_NETS=$(PATCH_DIR)/$(1)/patch_nets.txt PATCH_MET=1 \
	  ECO_KIT=$(PATCH_KIT_$(1)) FLOW_BUILD=$(PATCH_DIR)/$(1) FLOW_THREADS=$(TOOL_THREADS) \
	  $(call layout_run,patch/timing.tcl,$(PATCH_DIR)/$(1)/patched_timing.log) \
	  || { tail -20 $(PATCH_DIR)/$(1)/patched_timing.log; exit 1; }
	@echo "base"; cat $(PATCH_DIR)/$(1)/base.timing.rpt; echo "patched"; cat $$@

# The same timing with every net held to 5 fF must fail on the capacitance limit.
patch-limits-fault-$(1): $(PATCH_DIR)/$(1)/patched.db
	mkdir -p $(PATCH_DIR)/$(1)/limits_fault
	cp $(PATCH_DIR)/$(1)/patched.db $(PATCH_DIR)/$(1)/limits_fault/patched.db
	if PATCH_DIR=$(PATCH_DIR)/$(1)/limits_fault PATCH_STAGE=patched PATCH_MET=1 PATCH_CAP_LIMIT=0.005 ECO_KIT=$(PATCH_KIT_$(1)) \
	  FLOW_BUILD=$(PATCH_DIR)/$(1)/limits_fault FLOW_THREADS=$(TOOL_THREADS) \
	  $(call layout_run,patch/timing.tcl,$(PATCH_DIR)/$(1)/limits_fault/timing.log); then \
	  echo "the patch timing passed with a 5 fF limit"; exit 1; fi
	@grep -q 'pins over the capacitance limit' $(PATCH_DIR)/$(1)/limits_fault/timing.log \
	  || { tail -5 $(PATCH_DIR)/$(1)/limits_fault/timing.log; echo "it failed for another reason"; exit 1; }
	@echo "$$$$(grep -m 1 'pins over the capacitance limit' $(PATCH_DIR)/$(1)/limits_fault/timing.log): the patch stage failed on the 5 fF limit, as it must"

# GDS
$(PATCH_DIR)/$(1)/patched.gds: $(PATCH_DIR)/$(1)/patched.def flow/gds.py
	rm -f $$@
	$(KLAYOUT) -zz -rd def_file=$$< -rd gds_file=$$@ -rd top=$(DESIGN_TOP) \
	  -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files='$(PATCH_LEFS_$(1))' -rd cell_gds='$(GDS_CELLS)' -r flow/gds.py > $(PATCH_DIR)/$(1)/gds.log 2>&1 \
	  || { tail -20 $(PATCH_DIR)/$(1)/gds.log; exit 1; }
	@tail -1 $(PATCH_DIR)/$(1)/gds.log

patch-$(1): $(PATCH_DIR)/$(1)/patched.gds $(PATCH_DIR)/$(1)/patched.v $(PATCH_DIR)/$(1)/patched.timing.rpt
endef

$(foreach set,$(PATCH_SETS),$(eval $(call patch_set,$(set))))

patch: $(foreach set,$(PATCH_SETS),patch-$(set))

.PRECIOUS: $(PATCH_DIR)/%/inputs.sha256 $(PATCH_DIR)/%/plan.sha256
.PHONY: patch $(foreach set,$(PATCH_SETS),patch-$(set) patch-limits-fault-$(set))

# EQUIVALENCE
# Each patched netlist against the fixed RTL synthesized for its kit, which the equivalence of the
# synthesized netlist ties to the RTL
$(EQ_DIR)/patch_frozen/pass: $(PATCH_DIR)/frozen/patched.v $(EQ_DIR)/synth/pass
	rm -f $@
	$(call eq_job,$(SYNTH_NETLIST),netlist,$<,$(EQ_DIR)/patch_frozen/job,$(EQ_PHYSICAL_CELLS))
	touch $@

$(EQ_DIR)/patch_eco/pass: SYNTH_DIR = $(ECO_SYNTH_DIR)
$(EQ_DIR)/patch_eco/pass: $(PATCH_DIR)/eco/patched.v
	rm -f $@
	$(call eq_job,$(PATCH_SYNTH_eco),netlist,$<,$(EQ_DIR)/patch_eco/job,$(EQ_PHYSICAL_CELLS))
	touch $@

equivalence-patch: $(EQ_DIR)/patch_frozen/pass $(EQ_DIR)/patch_eco/pass

.PHONY: equivalence-patch

# PICTURE
# The patched frozen layout with its spare cells, the used ones in a colour of their own
$(PATCH_DIR)/frozen/patched_spares.png: $(PATCH_DIR)/frozen/patched.def flow/spare_image.tcl
	rm -f $@
	FLOW_BUILD=$(PATCH_DIR)/frozen FLOW_IMAGE_STAGE=patched FLOW_IMAGE_USED=$(PATCH_DIR)/frozen/used_spares.txt \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -exit flow/spare_image.tcl \
	  > $(PATCH_DIR)/frozen/spare_image.log 2>&1; test -s $@ || { tail -20 $(PATCH_DIR)/frozen/spare_image.log; exit 1; }
	@grep 'spare cells highlighted' $(PATCH_DIR)/frozen/spare_image.log

patch-picture: $(PATCH_DIR)/frozen/patched_spares.png
	convert $< -resize 640x -strip -colors 32 PNG8:doc/patch_spares.png

.PHONY: patch-picture
