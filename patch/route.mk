# PATCH ROUTE
# Routes the nets that a metal-only patch touches and holds every other shape. make patch-route takes
# BASE_DEF, EDIT_DEF, TOUCHED and OUT_DEF, and writes the report and the router's work folder beside OUT_DEF.
# The touched nets lose their base wiring, which reaches Metal5, so they are routed up to Metal5 and the
# top metals stay as they were.
PATCH_TOP_LAYER ?= Metal5
PATCH_THREADS ?= $(TOOL_THREADS)
PATCH_END_ITER ?= 20
PATCH_ANTENNA_ROUNDS ?= 2
PATCH_LEFS ?= $(GDS_LEFS)
PATCH_ROUTE_SCRIPTS := flow/patch_route.tcl flow/patch_route.py

# $(1) base DEF, $(2) edited DEF, $(3) touched nets, $(4) patched DEF
patch_arguments = --base $(1) --edit $(2) --touched $(3) --lefs '$(PATCH_LEFS)' --top-layer $(PATCH_TOP_LAYER) \
  --work $(4:.def=_route) --out $(4) --report $(4:.def=_route.rpt)
patch_environment = PATCH_WORK=$(4:.def=_route) PATCH_LEFS='$(PATCH_LEFS)' PATCH_EDIT_DEF=$(2) PATCH_OUT_DEF=$(4) \
  PATCH_TOUCHED=$(3) PATCH_TOP_LAYER=$(PATCH_TOP_LAYER) PATCH_THREADS=$(PATCH_THREADS) PATCH_END_ITER=$(PATCH_END_ITER) PATCH_ANTENNA_ROUNDS=$(PATCH_ANTENNA_ROUNDS)
patch_step = python3 flow/patch_route.py $(5) $(call patch_arguments,$(1),$(2),$(3),$(4))
patch_session = PATCH_STEP=$(5) $(call patch_environment,$(1),$(2),$(3),$(4)) \
  $(call layout_run,flow/patch_route.tcl,$(4:.def=_route)/$(5).log) || { tail -20 $(4:.def=_route)/$(5).log; exit 1; }

define patch_route
@rm -rf $(4) $(4:.def=_route) $(4:.def=_route.rpt)
@mkdir -p $(4:.def=_route)
@start=$$(date +%s); \
$(call patch_step,$(1),$(2),$(3),$(4),prepare) || exit 1; \
$(call patch_session,$(1),$(2),$(3),$(4),route); \
$(call patch_step,$(1),$(2),$(3),$(4),splice) || exit 1; \
$(call patch_session,$(1),$(2),$(3),$(4),readback); \
$(call patch_step,$(1),$(2),$(3),$(4),check); status=$$?; \
echo "patch route $$(( $$(date +%s) - start )) s" | tee $(4:.def=_route)/time.txt; \
exit $$status
endef

ifdef OUT_DEF
ifeq ($(filter %.def,$(OUT_DEF)),)
$(error OUT_DEF must name a .def file)
endif

$(OUT_DEF): $(BASE_DEF) $(EDIT_DEF) $(TOUCHED) $(PATCH_ROUTE_SCRIPTS)
	$(call patch_route,$(BASE_DEF),$(EDIT_DEF),$(TOUCHED),$@)

patch-route: $(OUT_DEF)

# The patched DEF streamed with the cell layouts, as the flow streams its own.
$(OUT_DEF:.def=.gds): $(OUT_DEF) flow/gds.py
	rm -f $@
	$(KLAYOUT) -zz -rd def_file=$< -rd gds_file=$@ -rd top=$(DESIGN_TOP) \
	  -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files='$(PATCH_LEFS)' -rd cell_gds='$(GDS_CELLS)' -r flow/gds.py > $(@:.gds=_gds.log) 2>&1 \
	  || { tail -20 $(@:.gds=_gds.log); exit 1; }
	@tail -1 $(@:.gds=_gds.log)

patch-route-gds: $(OUT_DEF:.def=.gds)
endif

# SMALL CASES
# A block of nine cells with a spare NAND2, routed on every layer. The good
# edit connects the spare between n1, n2 and the NAND2 u_nand and must pass;
# each faulty input must stop the stage with its own message.
PATCH_CASES := tests/cases/patch_route
PATCH_CASE_DIR ?= build/patch/route_cases
patch_case = $(MAKE) --no-print-directory patch-route \
  BASE_DEF=$(PATCH_CASES)_base.def EDIT_DEF=$(PATCH_CASES)_edit.def TOUCHED=$(PATCH_CASES)_touched.txt \
  OUT_DEF=$(PATCH_CASE_DIR)/$(1).def $(2) > $(PATCH_CASE_DIR)/$(1).log 2>&1

# $(1) case, $(2) text that the case's report must hold
define patch_stopped
@grep -q '$(2)' $(PATCH_CASE_DIR)/$(1)_route.rpt \
  || { tail -5 $(PATCH_CASE_DIR)/$(1).log; echo "$(1): the report lacks '$(2)'"; exit 1; }
@echo "$(1) stopped: $$(grep -m 1 '$(2)' $(PATCH_CASE_DIR)/$(1)_route.rpt)"
endef

# $(1) case, $(2) make arguments, $(3) text that the case's report must hold
define patch_fault
@if $(call patch_case,$(1),$(2)); then echo "$(1): the faulty input passed"; exit 1; fi
$(call patch_stopped,$(1),$(3))
endef

# Later steps again on the good case's work folder, with one file replaced:
# $(1) case, $(2) steps, $(3) text that the report must hold.
patch_again = $(call $(if $(filter readback,$(2)),patch_session,patch_step),$(PATCH_CASES)_base.def,$(PATCH_CASES)_edit.def,$(PATCH_CASES)_touched.txt,$(PATCH_CASE_DIR)/$(1).def,$(2))

define patch_rerun
@if { $(foreach step,$(2),$(call patch_again,$(1),$(step)) &&) true; } > $(PATCH_CASE_DIR)/$(1).log 2>&1; then \
  echo "$(1): the faulty input passed"; exit 1; fi
$(call patch_stopped,$(1),$(3))
endef

patch_copy = rm -rf $(PATCH_CASE_DIR)/$(1)_route* && cp -r $(PATCH_CASE_DIR)/good_route $(PATCH_CASE_DIR)/$(1)_route

patch-route-case:
	@mkdir -p $(PATCH_CASE_DIR)
	@$(call patch_case,good) || { tail -20 $(PATCH_CASE_DIR)/good.log; exit 1; }
	@tail -n 4 $(PATCH_CASE_DIR)/good_route.rpt

patch-route-faults: patch-route-case
	$(call patch_fault,unparsed,EDIT_DEF=$(PATCH_CASES)_unparsed.def,unparsed statement)
	$(call patch_fault,untouched,EDIT_DEF=$(PATCH_CASES)_untouched.def,untouched net differs)
	$(call patch_fault,moved,EDIT_DEF=$(PATCH_CASES)_moved.def,outside the nets: COMPONENTS)
	$(call patch_fault,wired,EDIT_DEF=$(PATCH_CASES)_base.def,still has wiring)
	$(call patch_fault,unknown,TOUCHED=$(PATCH_CASES)_unknown_touched.txt,is in neither DEF)
	$(call patch_fault,above_top,PATCH_TOP_LAYER=Metal2,above Metal2 changed)
	$(call patch_fault,antenna,EDIT_DEF=$(PATCH_CASES)_antenna.def TOUCHED=$(PATCH_CASES)_antenna_touched.txt PATCH_TOP_LAYER=Metal3 PATCH_ANTENNA_ROUNDS=0,antenna violation)
	$(call patch_fault,short,BASE_DEF=$(PATCH_CASES)_short_base.def EDIT_DEF=$(PATCH_CASES)_short_edit.def,FAIL [0-9]* router violations)
	$(call patch_stopped,short,violations in the check)
	@$(call patch_copy,open) && cp $(PATCH_CASES)_open.def $(PATCH_CASE_DIR)/open.def
	$(call patch_rerun,open,readback check,is open or partly routed)
	@$(call patch_copy,rule) && cp $(PATCH_CASES)_rule_spacing.def $(PATCH_CASE_DIR)/rule.def
	$(call patch_rerun,rule,readback check,within the rule spacing)
	@$(call patch_copy,held) && cp $(PATCH_CASE_DIR)/good.def $(PATCH_CASE_DIR)/held.def \
	  && cp $(PATCH_CASES)_held_moved.txt $(PATCH_CASE_DIR)/held_route/held_shapes.txt
	$(call patch_rerun,held,check,was not held as in the base)
	@$(call patch_copy,connections) && cp $(PATCH_CASES)_routed_other.def $(PATCH_CASE_DIR)/connections_route/routed.def
	$(call patch_rerun,connections,splice,other connections)
	@$(call patch_copy,readback) && cp $(PATCH_CASE_DIR)/good.def $(PATCH_CASE_DIR)/readback.def \
	  && cp $(PATCH_CASES)_readback_cut.rpt $(PATCH_CASE_DIR)/readback_route/readback.rpt
	$(call patch_rerun,readback,check,gives no drc_violations)
	@$(call patch_copy,drc) && cp $(PATCH_CASE_DIR)/good.def $(PATCH_CASE_DIR)/drc.def \
	  && cp $(PATCH_CASES)_drc_empty.rpt $(PATCH_CASE_DIR)/drc_route/router_drc.rpt
	$(call patch_rerun,drc,check,its report holds)
	@echo "every faulty input stopped the patch route, as it must"

.PHONY: patch-route patch-route-gds patch-route-case patch-route-faults
