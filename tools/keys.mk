# ------------------------------------------------------------
# keys.mk : content keys of the build stages
# ------------------------------------------------------------

# ------------------------------------------------------------
# Key rule
# ------------------------------------------------------------

# A stage depends on its key file alone. The key holds the MD5 of each
# input and the value of each setting, and is rewritten only when that
# text changes, so a bare change of date rebuilds nothing. Key recipes
# carry +, so that they also run under -n and -q, and make -q answers
# on content; under either a missing input removes the key instead.
# The interpreter is resolved once, on first use: a version manager's
# shim costs a tenth of a second on each of the keys.
KEY_PYTHON   = $(eval KEY_PYTHON := $(shell python3 -c 'import sys; print(sys.executable)'))$(KEY_PYTHON)
CONTENT_KEY ?= $(KEY_PYTHON) tools/content_key.py
KEY_DRY_RUN  = $(if $(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS))),--dry-run)

key_values = $(foreach name,$(1),'$(name)=$(subst ','\'',$($(name)))')

# $(1): key file, $(2): input files, $(3): names of the settings
define content_key
$(1): $(2) FORCE
	+@$$(CONTENT_KEY) $$(KEY_DRY_RUN) $$@ --files $(2) --values $$(call key_values,$(3))
endef

# ------------------------------------------------------------
# Check of the keys
# ------------------------------------------------------------

# Stand-in files for every keyed stage in a scratch level, with dates
# set by make -t, then make -q and make -n after a bare touch of every
# input, an edited copy of the spare plan, and new setting values
STAGE_KEYS_WORK ?= build/stage_keys

.PHONY: stage-keys-check stage-keys-fault

stage-keys-check:
	@python3 tools/stage_keys_check.py --work $(STAGE_KEYS_WORK)/check

# The check with a key script that leaves out the spare plan must fail
stage-keys-fault:
	@mkdir -p $(STAGE_KEYS_WORK)
	@if python3 tools/stage_keys_check.py --work $(STAGE_KEYS_WORK)/fault --leave-out spare_plan.tcl \
	        > $(STAGE_KEYS_WORK)/fault.log 2>&1; then \
	    cat $(STAGE_KEYS_WORK)/fault.log; echo "stage-keys-fault: the check passed a key without the spare plan"; exit 1; fi
	@grep -q '^FAIL .*3_place.odb' $(STAGE_KEYS_WORK)/fault.log \
	    || { cat $(STAGE_KEYS_WORK)/fault.log; echo "stage-keys-fault: no finding on 3_place.odb"; exit 1; }
	@grep '^FAIL .*/3_place.odb' $(STAGE_KEYS_WORK)/fault.log
	@tail -n 1 $(STAGE_KEYS_WORK)/fault.log
	@echo "stage-keys-fault: the check failed without the spare plan in the keys"
