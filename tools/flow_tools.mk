# LAYOUT
# Command line of one stage script of the layout flow: $(1) is the script, $(2) its log.
layout_run = $(LAYPNR) -exit $(1) > $(2) 2>&1

# Options of laypnr's own that the stage scripts take through their hook.
export FLOW_HOOKS := tools/layout_hooks.tcl
