# ------------------------------------------------------------
# Makefile : build, check and hand-off of defect_detector
# ------------------------------------------------------------

SHELL  := /bin/bash
PYTHON ?= python3
CONFIG := signoff/defect_detector.toml

include tools/tools.mk

.PHONY: all ci cases check-cases model-test function bench place check-place flow-constraints early clean

all: ci

# ------------------------------------------------------------
# Model and cases
# ------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

check-cases:
	$(PYTHON) model/gen_cases.py --check

model-test:
	$(PYTHON) -m unittest discover -s model

# ------------------------------------------------------------
# Function: bench and mutants on the RTL
# ------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# ------------------------------------------------------------
# Layout through global placement
# ------------------------------------------------------------

place: flow-place

check-place: flow-check flow-constraints

# Unconstrained endpoints, names that match nothing, illegal macros and
# unconnected supplies, in both modes
CHECK_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
             $(FLOW_VIEWS)/$(SRAM_NAME)_TT_1p8V_25C.lib

flow-constraints: $(FLOW_RESULTS)/3_3_place_gp.def
	for mode in func shift; do \
	    echo "placed design, mode $$mode"; \
	    FLOW_LEFS="$(FLOW_LEFS)" FLOW_LIBS="$(CHECK_LIBS)" FLOW_DEF=$< FLOW_SDC=constraints/$$mode.sdc \
	    openroad -no_init -exit flow/check_constraints.tcl > build/flow/check_constraints_$$mode.log 2>&1 \
	        || { grep -E '^CHECK|Warning' build/flow/check_constraints_$$mode.log; exit 1; }; \
	    grep -E '^CHECK|^(unmatched|macros|unconnected)' build/flow/check_constraints_$$mode.log; \
	done

early: $(FLOW_RESULTS)/3_3_place_gp.def
	signoff run $(CONFIG) --early $< --out build/signoff/early

# ------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------

ci: check-cases model-test function place check-place equivalence sim-scan sim-xcheck early

clean:
	rm -rf build/*
