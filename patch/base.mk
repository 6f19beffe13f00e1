# RELEASE 1.2 BASE
# The routed databases of release 1.2, rebuilt from its own tree by its own make, for a metal-only
# change to start from. The RTL of the working tree is never read here.
BASE_COMMIT := 542e6f2a6db79921a0c064e430f1c34a9602a3d8
BASE_DIR := build/base
BASE_TREE := $(BASE_DIR)/src
BASE_SUMS := patch/base.sha256
BASE_FAULT_SUMS := tests/cases/base_checksum_wrong.sha256

# Runs repeat bit for bit only at one thread count, so it is pinned to that of the release build.
BASE_THREADS := 4

BASE_FROZEN_DB := $(BASE_TREE)/build/flow/9_route.db
BASE_FROZEN_DEF := $(BASE_TREE)/build/flow/9_route.def
BASE_FROZEN_V := $(BASE_TREE)/build/flow/9_route.v
BASE_ECO_DB := $(BASE_TREE)/build/eco/eco.db
BASE_ECO_DEF := $(BASE_TREE)/build/eco/eco.def
BASE_ECO_V := $(BASE_TREE)/build/eco/eco.v

# The GDS files are left out of the comparison because each carries the time it was written.
BASE_FILES := $(BASE_FROZEN_DB) $(BASE_FROZEN_DEF) $(BASE_FROZEN_V) $(BASE_ECO_DB) $(BASE_ECO_DEF) $(BASE_ECO_V)

# SOURCE TREE
$(BASE_DIR)/inputs.sha256: FORCE
	@$(call content_stamp,patch/base.mk,$(BASE_COMMIT) $(BASE_THREADS))

# A shallow clone may lack the commit. The build then stops, and is never made from another commit.
$(BASE_DIR)/extracted: $(BASE_DIR)/inputs.sha256
	@git cat-file -e '$(BASE_COMMIT)^{commit}' 2>/dev/null || { \
	  echo "commit $(BASE_COMMIT) of release 1.2 is not in this clone (shallow?); fetch it first"; exit 1; }
	rm -rf $(BASE_TREE) $@
	mkdir -p $(BASE_TREE)
	set -o pipefail; git archive --format=tar $(BASE_COMMIT) | tar -x -C $(BASE_TREE)
	mkdir $(BASE_TREE)/build
	echo $(BASE_COMMIT) > $@

# REBUILD
# The tree's make is called without the flags and command-line settings of this one, so it builds
# with its own settings alone, and make -n only prints the call.
BASE_MAKE := $(MAKE)

$(BASE_FILES) &: $(BASE_DIR)/extracted
	@start=$$(date +%s); \
	env -u MAKEFLAGS -u MFLAGS -u FLOW_OVERRIDES $(BASE_MAKE) -C $(BASE_TREE) TOOL_THREADS=$(BASE_THREADS) \
	  $(patsubst $(BASE_TREE)/%,%,$(BASE_FILES)) > $(BASE_DIR)/make.log 2>&1 \
	  || { tail -30 $(BASE_DIR)/make.log; exit 1; }; \
	echo "base rebuild $$(( $$(date +%s) - start )) s" | tee $(BASE_DIR)/rebuild.time

# COMPARISON
# $(1) checksum list, which must name exactly the compared files
define base_compare
( diff <(awk '!/^#/ {print $$2}' $(1) | sort) <(printf '%s\n' $(BASE_FILES) | sort) > /dev/null \
    || { echo "$(1) does not list exactly the files $(BASE_FILES)"; exit 1; }; \
  sha256sum --strict -c $(1) )
endef

$(BASE_DIR)/checked: $(BASE_FILES) $(BASE_SUMS)
	rm -f $@
	$(call base_compare,$(BASE_SUMS)) > $@.new 2>&1 || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

base: $(BASE_DIR)/checked
	@cat $<

# A list with one checksum altered must fail the comparison.
base-check-fault: $(BASE_FILES)
	if $(call base_compare,$(BASE_FAULT_SUMS)) > $(BASE_DIR)/check_fault.log 2>&1; then \
	  cat $(BASE_DIR)/check_fault.log; echo "the wrong checksum passed"; exit 1; fi
	@cat $(BASE_DIR)/check_fault.log
	@grep -q ': FAILED$$' $(BASE_DIR)/check_fault.log
	@echo "the wrong checksum failed, as it must"

.PHONY: base base-check-fault
