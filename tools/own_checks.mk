# SIMULATOR OF OUR OWN CHECKS
# poppy runs in four states. The cell and SRAM models are timed by nothing but their order of
# events, so their specify blocks are left out.
OWN_SIMULATOR = $(POPPY) sim --threads $(TOOL_THREADS) -nospecify -f {files} --top {top}

include scripts/checks.mk
