SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

DESIGN_TOP := m13_slice
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(RTL_FILES),)
RTL_FILES := rtl/m13_pkg.sv $(filter-out rtl/m13_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
SDC_FILES := constraints/$(DESIGN_TOP).sdc
CONFIG := signoff/$(DESIGN_TOP).toml

SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
EQ_DIR := build/equivalence
FLOW_DIR := build/flow

# CONTENT STAMPS
# A stamp file is rewritten only when the hash of its files and settings changes, so a stage
# reruns when the content of its inputs changes, not their dates.
define content_stamp
mkdir -p $(@D); \
{ sha256sum $(1) && echo '$(strip $(2))'; } | sha256sum > $@.new || { rm -f $@.new; exit 1; }; \
if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:
.PHONY: FORCE

include tools/tools.mk
-include flow/flow.mk
-include tools/own_checks.mk
-include eco/eco.mk
-include flow/handoff.mk
-include tb/depths.mk
-include model/model.mk

# Stages that the layout flow adds, and the netlists it hands to the equivalence check.
FLOW_TARGETS ?=
FLOW_NETLISTS ?=

# TARGETS
synth: $(SYNTH_NETLIST)

equivalence: $(EQ_DIR)/synth/pass $(foreach stage,$(FLOW_NETLISTS),$(EQ_DIR)/$(stage)/pass)

equivalence-%: $(EQ_DIR)/%/pass
	@true

# The early sign-off check of the constraints, on the last placed layout or else on the netlist.
EARLY_INPUT ?= $(SYNTH_NETLIST)

early: $(EARLY_INPUT)
	signoff run $(CONFIG) --early $(EARLY_INPUT)

all: synth equivalence $(FLOW_TARGETS) layout

clean:
	rm -rf $(SYNTH_DIR) $(EQ_DIR)

# SIGN-OFF
# The whole sign-off runs of the routed layout and of the ECO layout on the updated kit, side by side since
# each spends most of its time in one DRC thread, then the project's own checks of what they don't measure,
# and the hand-off views with their timing model and scan chain checks.
SIGNOFF_CORES ?= 6
SIGNOFF_FLAGS ?=                         # --record writes the runs' figures to runs/signoff.csv

signoff: synth equivalence layout eco eco-synth
	$(MAKE) -j 2 signoff-frozen eco-signoff
	$(MAKE) own-checks
	$(MAKE) -j 3 bench-depths BENCH_JOBS=4
	$(MAKE) model-headroom
	$(MAKE) check-scan-description
	$(MAKE) power-breakdown
	$(MAKE) power-breakdown POWER_RUN=$(ECO_DIR)/signoff
	$(MAKE) check-timing-model

signoff-frozen:
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(DESIGN_TOP)

# README PICTURES
# doc/layout.png and doc/spares.png are generated here, as reduced copies of the flow's pictures of its
# last stage, the second with the spare cells marked.
LAYOUT_PICTURE ?= $(FLOW_DIR)/9_route.png
SPARE_PICTURE ?= $(FLOW_DIR)/9_route_spares.png

picture: $(LAYOUT_PICTURE) $(SPARE_PICTURE)
	convert $(LAYOUT_PICTURE) -resize 640x -strip -colors 32 PNG8:doc/layout.png
	convert $(SPARE_PICTURE) -resize 640x -strip -colors 32 PNG8:doc/spares.png

# CONTINUOUS INTEGRATION
# Function, bench, mutants and coverage on the RTL at the shipped bit-buffer depth, the bench at depths 16 and 24,
# the fault cases that need no layout, the flow through placement with its floorplan and scan check, the
# early sign-off check of the constraints on the placed layout, the equivalence of the placed netlist, and the reset
# domains of the synthesized and placed netlists.
SIGNOFF_OUT := build/signoff
CI_CHECKS ?= lock,design,bench,mutants,coverage
CI_CORES ?= 8

ci:
	signoff run $(CONFIG) --only $(CI_CHECKS) -j $(CI_CORES) --out $(SIGNOFF_OUT)/ci_function
	$(MAKE) -j 2 bench-depths BENCH_DEPTHS="16 24" BENCH_JOBS=4
	$(MAKE) channel-report-fault check-spares-fault check-spares-used-fault
	$(MAKE) flow
	$(MAKE) equivalence
	$(MAKE) check-reset-domains
	signoff run $(CONFIG) --early $(EARLY_INPUT) --out $(SIGNOFF_OUT)/ci_early

.PHONY: all synth equivalence early clean ci picture signoff signoff-frozen
