# ------------------------------------------------------------
# revc.mk : revision C on gatesyn and laypnr
# ------------------------------------------------------------

# Revision C is a layout of its own from synthesis of metal revision 1's
# patched RTL (build/m1/src), with its own outline scripts, constraints,
# flow settings and work folder. Each target runs the matching target of
# revision A in an inner make with these variables.
REVC_LEVEL     = $(TOP)_revc
REVC_CONFIG    = signoff/$(REVC_LEVEL).toml
REVC_DIR       = build/revc
REVC_SDC_DIR   = constraints/revc
REVC_RESULTS   = $(CURDIR)/$(REVC_DIR)/flow/results/sky130hd/defect_detector/base
REVC_REPORTS   = $(CURDIR)/$(REVC_DIR)/flow/reports/sky130hd/defect_detector/base
REVC_SIM_DIR   = build/sims-revc
REVC_SPARE_PLAN ?= $(CURDIR)/flow/revc/spare_plan.tcl
REVC_RTL_NAMES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

REVC_VARS = \
    RTL_FILES="$(addprefix $(M1_SRC)/,$(REVC_RTL_NAMES))" \
    EQCHECK_RTL="$(addprefix $(M1_SRC)/,$(REVC_RTL_NAMES))" \
    SIM_RTL="$(addprefix $(M1_SRC)/,$(REVC_RTL_NAMES))" \
    SYNTH_DIR=$(REVC_DIR)/synth \
    SYNTH_SDC=$(REVC_SDC_DIR)/func.sdc \
    FLOW_WORK=$(CURDIR)/$(REVC_DIR)/flow \
    FLOW_CONFIG=$(CURDIR)/flow/revc/config.mk \
    FLOW_EXTRA_SOURCES="$(filter-out %/check_floorplan.tcl %/spare_plan.tcl,$(wildcard $(CURDIR)/flow/revc/*.tcl))" \
    FLOW_CHECK_SCRIPT=$(CURDIR)/flow/revc/check_floorplan.tcl \
    FLOW_NETLIST=$(REVC_DIR)/synth/$(TOP).v \
    FLOW_SDC=$(REVC_SDC_DIR)/func.sdc \
    SDC_DIR=$(REVC_SDC_DIR) \
    SPARE_PLAN=$(REVC_SPARE_PLAN) \
    EQCHECK_DIR=$(REVC_DIR)/eqcheck

REVC_MAKE = $(MAKE) --no-print-directory $(REVC_VARS)

.PHONY: revc-synth revc-place revc-check-place revc-equivalence revc-equivalence-synth revc-early \
        revc-cts revc-grt revc-final revc-trial-clock revc-bench revc-function revc-check-fault \
        signoff-revc-own signoff-revc-run

# ------------------------------------------------------------
# Synthesis and layout
# ------------------------------------------------------------

revc-synth: m1-src
	$(REVC_MAKE) synth

revc-place: revc-synth
	$(REVC_MAKE) flow-place

revc-cts: revc-place
	$(REVC_MAKE) flow-cts

revc-grt: revc-cts
	$(REVC_MAKE) flow-grt

revc-final: revc-synth
	$(REVC_MAKE) flow-final

# Clock figures of the outline trial at ss, on the placement estimate of
# the database after the tree
revc-trial-clock: revc-cts
	$(REVC_MAKE) flow-clock CLOCK_INPUT=$(REVC_RESULTS)/4_cts.odb CLOCK_SPEF_DIR= \
	    CLOCK_CORNERS=ss_100C_1v60 CLOCK_REPORTS=$(REVC_REPORTS)/trial

# ------------------------------------------------------------
# Checks of the placed level
# ------------------------------------------------------------

revc-check-place: revc-place
	$(REVC_MAKE) flow-check flow-constraints

revc-equivalence: revc-place
	$(REVC_MAKE) equivalence

revc-equivalence-synth: revc-synth
	$(REVC_MAKE) equivalence-synth

revc-early: revc-place
	signoff run $(REVC_CONFIG) --early $(REVC_RESULTS)/3_3_place_gp.def --out build/signoff/$(REVC_LEVEL).early

# The locked bench and the patched copy's runs, from the level's design file
revc-bench: m1-src
	signoff run $(REVC_CONFIG) --only lock,design,bench --out build/signoff/$(REVC_LEVEL).bench

revc-function: m1-src
	signoff run $(REVC_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/$(REVC_LEVEL).function

# ------------------------------------------------------------
# Sign-off of the routed level
# ------------------------------------------------------------

ifneq ($(FLOW_REPORTS),$(REVC_REPORTS))
$(eval $(call extract_rules,$(REVC_REPORTS),$(REVC_RESULTS)/6_final.def))
endif

# Scan shift through all eight chains, reset from unknown on the routed
# netlist, clock figures at each corner, floorplan, spares with the reach
# rule and its failure on a damaged copy, and the synthesized netlist
# proved equal to the patched RTL
signoff-revc-own: revc-final
	$(REVC_MAKE) sim-scan SIM_DIR=$(REVC_SIM_DIR) SCAN_DB=$(REVC_RESULTS)/6_final.odb
	$(REVC_MAKE) sim-xcheck-netlist SIM_DIR=$(REVC_SIM_DIR) XCHECK_NETLIST=$(REVC_RESULTS)/6_final.v
	$(REVC_MAKE) flow-clock
	$(REVC_MAKE) flow-check FLOW_CHECK_INPUT=$(REVC_RESULTS)/6_final.odb
	$(REVC_MAKE) flow-spares
	$(REVC_MAKE) flow-spares-reach-fault
	$(REVC_MAKE) equivalence-synth

signoff-revc-run: revc-final
	signoff run $(REVC_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(REVC_LEVEL)

# ------------------------------------------------------------
# Floorplan check on a damaged copy
# ------------------------------------------------------------

# The check on a scratch copy of the placed database with the die 20 um
# narrower, one memory turned and one event pin out of order must fail
# on each
REVC_FAULT_DIR = $(CURDIR)/$(REVC_DIR)/floorplan_fault

revc-check-fault: revc-place tests/cases/revc_floorplan_fault.tcl
	@mkdir -p $(REVC_FAULT_DIR)
	@FLOW_DB=$(REVC_RESULTS)/3_3_place_gp.odb FAULT_DB=$(REVC_FAULT_DIR)/3_3_place_gp.odb \
	    $(LAYPNR) -exit tests/cases/revc_floorplan_fault.tcl > $(REVC_FAULT_DIR)/fault.log 2>&1 \
	    || { tail -n 20 $(REVC_FAULT_DIR)/fault.log; exit 1; }
	@if $(REVC_MAKE) flow-check FLOW_CHECK_INPUT=$(REVC_FAULT_DIR)/3_3_place_gp.odb \
	        > $(REVC_FAULT_DIR)/check.log 2>&1; then \
	    echo "revc-check-fault: the check passed a damaged database"; exit 1; fi
	@for finding in 'die width 4086.88 um' 'east strip 20.02 to 20.02 um' \
	               'u_row1.u_macro R0: port 0 faces S' 'u_row1.u_macro R0: clk0 faces W' \
	               '66 event pins, 66 of 66 placed in order from the south, evt_data' 'event pins on one pitch'; do \
	    grep -q "^FAIL  $$finding" $(REVC_FAULT_DIR)/check.log || { echo "revc-check-fault: no finding '$$finding'"; exit 1; }; \
	done; \
	grep '^FAIL' $(REVC_FAULT_DIR)/check.log; \
	echo "revc-check-fault: the check failed on all three faults"
