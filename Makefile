# ------------------------------------------------------------
# Makefile : build, check and hand-off of defect_detector
# ------------------------------------------------------------

SHELL  := /bin/bash
PYTHON ?= python3
CONFIG := signoff/defect_detector.toml
REVB_CONFIG := signoff/defect_detector_revb.toml
A1_CONFIG   := signoff/defect_detector_a1.toml
M1_DIR      := build/m1
M1_SRC      := $(M1_DIR)/src
M1_KEY      := $(M1_DIR)/src.key

include tools/tools.mk
include formal/formal.mk
include formal/gate.mk

.DEFAULT_GOAL := all

.PHONY: all ci cases check-cases model-test function bench place check-place flow-constraints early \
        signoff signoff-build signoff-own signoff-run signoff-revb-own signoff-revb-run clean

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

SDC_DIR ?= constraints
CONSTRAINTS_DEF ?= $(FLOW_RESULTS)/3_3_place_gp.def

flow-constraints: $(CONSTRAINTS_DEF)
	for mode in func shift; do \
	    echo "placed design, mode $$mode"; \
	    FLOW_LEFS="$(FLOW_LEFS)" FLOW_LIBS="$(CHECK_LIBS)" FLOW_DEF=$< FLOW_SDC=$(SDC_DIR)/$$mode.sdc \
	    openroad -no_init -exit flow/check_constraints.tcl > $(FLOW_WORK)/check_constraints_$$mode.log 2>&1 \
	        || { grep -E '^CHECK|Warning' $(FLOW_WORK)/check_constraints_$$mode.log; exit 1; }; \
	    grep -E '^CHECK|^(unmatched|macros|unconnected|tied)' $(FLOW_WORK)/check_constraints_$$mode.log; \
	done

# The check on a copy of the placed DEF whose idle port-1 clock pin of
# u_row0 is moved off its tie must fail on that pin
.PHONY: constraints-tied-fault
constraints-tied-fault: $(CONSTRAINTS_DEF) tests/cases/tied_clock_fault.py
	$(PYTHON) tests/cases/tied_clock_fault.py $< $(FLOW_WORK)/tied_clock_fault.def
	@if FLOW_LEFS="$(FLOW_LEFS)" FLOW_LIBS="$(CHECK_LIBS)" FLOW_DEF=$(FLOW_WORK)/tied_clock_fault.def \
	    FLOW_SDC=$(SDC_DIR)/func.sdc openroad -no_init -exit flow/check_constraints.tcl \
	    > $(FLOW_WORK)/tied_clock_fault.log 2>&1; then \
	    echo "constraints-tied-fault: the check passed an untied clock pin"; exit 1; fi
	grep -E '^CHECK FAIL unclocked register pin u_row0.u_macro/clk1$$' $(FLOW_WORK)/tied_clock_fault.log

early: $(FLOW_RESULTS)/3_3_place_gp.def
	signoff run $(CONFIG) --early $< --out build/signoff/early

# ------------------------------------------------------------
# Sign-off of the routed partition
# ------------------------------------------------------------

# The own checks on each routed database come first: scan shift through
# all eight chains, reset from unknown on the routed netlist, clock
# insertion and skew at each corner, the floorplan (revision A) or the
# pin move (revision B), and the spare cells. Then the sign-off
# command, whole, in both modes. Revision B is the ECO on revision A's
# routed database. Metal revisions A1 and B1 follow, each on its own
# revision's routed database (tools/metal.mk). The 100 MHz grade and
# revision B at 100 MHz, the same ECO on the grade's routed database,
# are built in the grade's folder (tools/grade.mk). Revision C, the
# rectangular outline with metal revision 1 in base logic, and revision
# D, revision C with gated memory clocks, are layouts of their own from
# synthesis (tools/revc.mk, tools/revd.mk).
ROUTED_SIM_DIR = build/sims-routed
REVB_SIM_DIR   = build/sims-revb

# The eight levels are independent once every database is built. make
# -j2 -O signoff runs them in two lanes side by side, A, A1, the 100 MHz
# grade and revision C in one, B, B1, revision B at 100 MHz and
# revision D in the other, so that each lane signs off four levels, the
# ECOs in lane B being the shorter. Each lane runs on a core set of its
# own, which also fixes the thread counts that the tools take from it.
# A level's sign-off starts all its checks at once, and its IR drop
# session alone takes about 9 GiB, so lane B starts a quarter hour after
# lane A and the heavy first parts of two levels never meet within
# 48 GiB. After that, each level's DRC runs for about 20 minutes on one
# core.
SIGNOFF_CORES_A  ?= 0-6
SIGNOFF_CORES_B  ?= 7-13
SIGNOFF_LANE_B_DELAY ?= 900

signoff: signoff-lane-a signoff-lane-b

# Databases and shared inputs first, one build at a time
signoff-build:
	$(MAKE) --no-print-directory -j1 flow-final
	$(MAKE) --no-print-directory -j1 eco
	$(MAKE) --no-print-directory -j1 metal m1-synth m1-src
	$(MAKE) --no-print-directory -j1 grade-final
	$(MAKE) --no-print-directory -j1 revb100-eco
	$(MAKE) --no-print-directory -j1 revc-final
	$(MAKE) --no-print-directory -j1 revd-final

# A level's own checks, then its sign-off, which runs even if a check
# failed. $(1): level, $(2): own checks, $(3): sign-off, $(4): cores
define signoff_level
.PHONY: signoff-$(1)
signoff-$(1):
	taskset -c $(4) $$(MAKE) --no-print-directory -j1 $(2); own=$$$$?; \
	taskset -c $(4) $$(MAKE) --no-print-directory -j1 $(3) && exit $$$$own
endef

$(eval $(call signoff_level,a,signoff-own,signoff-run,$(SIGNOFF_CORES_A)))
$(eval $(call signoff_level,a1,signoff-a1-own,signoff-a1-run,$(SIGNOFF_CORES_A)))
$(eval $(call signoff_level,b,signoff-revb-own,signoff-revb-run,$(SIGNOFF_CORES_B)))
$(eval $(call signoff_level,b1,signoff-b1-own,signoff-b1-run,$(SIGNOFF_CORES_B)))
$(eval $(call signoff_level,100mhz,signoff-100mhz-own,signoff-100mhz-run,$(SIGNOFF_CORES_A)))
$(eval $(call signoff_level,revb-100mhz,signoff-revb-100mhz-own,signoff-revb-100mhz-run,$(SIGNOFF_CORES_B)))
$(eval $(call signoff_level,revc,signoff-revc-own,signoff-revc-run,$(SIGNOFF_CORES_A)))
$(eval $(call signoff_level,revd,signoff-revd-own,signoff-revd-run,$(SIGNOFF_CORES_B)))

# A lane's later levels run even if an earlier one failed
.PHONY: signoff-lane-a signoff-lane-b
signoff-lane-a: signoff-build
	$(MAKE) --no-print-directory -j1 signoff-a; first=$$?; \
	$(MAKE) --no-print-directory -j1 signoff-a1; second=$$?; \
	$(MAKE) --no-print-directory -j1 signoff-100mhz; third=$$?; \
	$(MAKE) --no-print-directory -j1 signoff-revc && exit $$(( first || second || third ))

signoff-lane-b: signoff-build
	sleep $(SIGNOFF_LANE_B_DELAY)
	$(MAKE) --no-print-directory -j1 signoff-b; first=$$?; \
	$(MAKE) --no-print-directory -j1 signoff-b1; second=$$?; \
	$(MAKE) --no-print-directory -j1 signoff-revb-100mhz; third=$$?; \
	$(MAKE) --no-print-directory -j1 signoff-revd && exit $$(( first || second || third ))

signoff-own: flow-final
	$(MAKE) --no-print-directory sim-scan SIM_DIR=$(ROUTED_SIM_DIR) SCAN_DB=$(FLOW_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory sim-xcheck-netlist SIM_DIR=$(ROUTED_SIM_DIR) XCHECK_NETLIST=$(FLOW_RESULTS)/6_final.v
	$(MAKE) --no-print-directory flow-clock
	$(MAKE) --no-print-directory flow-check FLOW_CHECK_INPUT=$(FLOW_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory flow-spares

# Workload power of a signed-off level by kind, group, unit, memory
# clock pin and clock tree, read from its sign-off folder
POWER_LEVEL ?= $(TOP)_revd

.PHONY: power-breakdown
power-breakdown:
	$(PYTHON) flow/power_breakdown.py --signoff build/signoff/$(POWER_LEVEL) \
	    --tsv build/signoff/$(POWER_LEVEL)/power/units.tsv

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a layout change
SIGNOFF_FLAGS ?=

signoff-run: flow-final
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)

signoff-revb-own: eco
	$(MAKE) --no-print-directory sim-scan SIM_DIR=$(REVB_SIM_DIR) SCAN_DB=$(ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory sim-xcheck-netlist SIM_DIR=$(REVB_SIM_DIR) XCHECK_NETLIST=$(ECO_RESULTS)/6_final.v
	$(MAKE) --no-print-directory eco-clock
	$(MAKE) --no-print-directory eco-check
	$(MAKE) --no-print-directory eco-timing
	$(MAKE) --no-print-directory eco-budgets
	$(MAKE) --no-print-directory eco-spares

signoff-revb-run: eco
	signoff run $(REVB_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_revb

# ------------------------------------------------------------
# Metal revision 1: patched copy of RTL, model, bench and cases
# ------------------------------------------------------------

# Revisions A and B stay as released. The change's RTL, model, bench,
# case and design-file edits are patches in eco/m1/, applied to a copy
# when the content of a patch or an input changes; only files whose
# content changed get a new date, so their consumers rebuild on content
# alone.
M1_PATCHES  = $(sort $(wildcard eco/m1/*.patch))
M1_INPUTS   = $(wildcard rtl/*.v tb/* model/*.py) design.json $(shell find tests/cases -type f)

.PHONY: m1-src m1-bench m1-function

m1-src: $(M1_SRC)/.applied

$(eval $(call content_key,$(M1_KEY),$(M1_PATCHES) $(sort $(M1_INPUTS)),))

$(M1_SRC)/.applied: $(M1_KEY)
	rm -rf $(M1_DIR)/stage
	mkdir -p $(M1_DIR)/stage $(M1_SRC)
	cp -r rtl tb model tests design.json $(M1_DIR)/stage/
	for patch in $(M1_PATCHES); do \
	    patch -s -p1 -d $(M1_DIR)/stage < $$patch || exit 1; \
	done
	rsync -rl --checksum --delete $(M1_DIR)/stage/ $(M1_SRC)/
	rm -rf $(M1_DIR)/stage
	touch $@

# ------------------------------------------------------------
# Revision D: metal revision 1's copy with the memory clock patch
# ------------------------------------------------------------

# Revision D's RTL is metal revision 1's patched RTL with the patches of
# eco/revd/; its bench, model and cases are metal revision 1's, unchanged
REVD_SRC     = build/revd/src
REVD_PATCHES = $(sort $(wildcard eco/revd/*.patch))

.PHONY: revd-src

revd-src: $(REVD_SRC)/.applied

$(REVD_SRC)/.applied: $(M1_SRC)/.applied $(REVD_PATCHES)
	rm -rf build/revd/stage
	mkdir -p build/revd/stage $(REVD_SRC)
	cp -r $(M1_SRC)/rtl build/revd/stage/
	for patch in $(REVD_PATCHES); do \
	    patch -s -p1 -d build/revd/stage < $$patch || exit 1; \
	done
	rsync -rl --checksum --delete build/revd/stage/ $(REVD_SRC)/
	rm -rf build/revd/stage
	touch $@

# ------------------------------------------------------------
# Register bridge mend: patched copies of each level's RTL
# ------------------------------------------------------------

# The layouts keep the RTL that they were synthesized from, and the mend
# of eco/bridge/ reaches their routed databases as a metal-only change
# (flow/reset_mend.tcl, eco/bridge/change.txt). Bench, gate-level bench
# and equivalence judge them against the mended RTL: bridge-src copies
# the RTL of revision A (rtl/), of metal revision 1 and of revision D,
# applies every eco/bridge/*.patch in sorted order, and writes each
# level's design file with its RTL from the copy. Only files whose
# content changed get a new date.
BRIDGE_DIR     = build/bridge
BRIDGE_PATCHES = $(sort $(wildcard eco/bridge/*.patch))

.PHONY: bridge-src

# $(1): copy, $(2): RTL folder, $(3): what that folder is built by
define bridge_copy
$(BRIDGE_DIR)/$(1)/.applied: $(3) $(BRIDGE_PATCHES) $(wildcard $(2)/*.v)
	rm -rf $(BRIDGE_DIR)/$(1)/stage
	mkdir -p $(BRIDGE_DIR)/$(1)/stage $(BRIDGE_DIR)/$(1)/rtl
	cp -r $(2) $(BRIDGE_DIR)/$(1)/stage/rtl
	for patch in $(BRIDGE_PATCHES); do \
	    patch -s -p1 -d $(BRIDGE_DIR)/$(1)/stage < $$$$patch || exit 1; \
	done
	rsync -rl --checksum --delete $(BRIDGE_DIR)/$(1)/stage/rtl/ $(BRIDGE_DIR)/$(1)/rtl/
	rm -rf $(BRIDGE_DIR)/$(1)/stage
	touch $$@
endef

$(eval $(call bridge_copy,a,rtl,))
$(eval $(call bridge_copy,m1,$(M1_SRC)/rtl,$(M1_SRC)/.applied))
$(eval $(call bridge_copy,revd,$(REVD_SRC)/rtl,$(REVD_SRC)/.applied))

# $(1): level, $(2): its design file, $(3): the copy of its RTL
define bridge_design
$(BRIDGE_DIR)/$(1)/design.json: $(2) $(BRIDGE_DIR)/$(3)/.applied eco/bridge/design_file.py
	$(PYTHON) eco/bridge/design_file.py $(2) $(BRIDGE_DIR)/$(3)/rtl $$@
	touch $$@
endef

$(eval $(call bridge_design,a,design.json,a))
$(eval $(call bridge_design,100mhz,design_100mhz.json,a))
$(eval $(call bridge_design,m1,$(M1_SRC)/design.json,m1))
$(eval $(call bridge_design,revc,design_revc.json,m1))
$(eval $(call bridge_design,revd,design_revd.json,revd))

$(M1_SRC)/design.json: $(M1_SRC)/.applied ;

BRIDGE_DESIGNS = $(addprefix $(BRIDGE_DIR)/,$(addsuffix /design.json,a 100mhz m1 revc revd))

bridge-src: $(BRIDGE_DESIGNS)

include tools/bridge.mk

m1-bench: m1-src
	signoff run $(A1_CONFIG) --only lock,design,bench --out build/signoff/m1-bench

m1-function: m1-src
	signoff run $(A1_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/m1-function

# ------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------

ci: check-cases model-test stage-keys-check function m1-bench place check-place equivalence sim-scan sim-xcheck early \
    ci-grade ci-revb-100mhz ci-revc ci-revd

# The 100 MHz grade: its bench at 10 ns, and its placement with the
# floorplan and scan check, equivalence and the early sign-off
.PHONY: ci-grade
ci-grade:
	$(MAKE) --no-print-directory grade-bench
	$(MAKE) --no-print-directory grade-place
	$(MAKE) --no-print-directory grade-check-place
	$(MAKE) --no-print-directory grade-equivalence
	$(MAKE) --no-print-directory grade-early

# Revision B at 100 MHz: the ECO on the grade's routed database, its pin
# and macro check against the grade, its constraints in both modes and
# the early sign-off on its DEF
.PHONY: ci-revb-100mhz
ci-revb-100mhz:
	$(MAKE) --no-print-directory revb100-eco
	$(MAKE) --no-print-directory revb100-check
	$(MAKE) --no-print-directory revb100-constraints
	$(MAKE) --no-print-directory revb100-early

# Revision C: its placement, the floorplan check and its failure on a
# damaged copy, the constraints in both modes, equivalence of the placed
# netlist to the patched RTL and the early sign-off
.PHONY: ci-revc
ci-revc:
	$(MAKE) --no-print-directory revc-place
	$(MAKE) --no-print-directory revc-check-place
	$(MAKE) --no-print-directory revc-check-fault
	$(MAKE) --no-print-directory revc-equivalence
	$(MAKE) --no-print-directory revc-early

# Revision D: its placement, the floorplan and memory clock check, the
# constraints in both modes and their failure on an untied clock pin,
# the memory gate property and the proof of mutant 9, equivalence of the
# placed netlist to its patched RTL and the early sign-off
.PHONY: ci-revd
ci-revd:
	$(MAKE) --no-print-directory revd-place
	$(MAKE) --no-print-directory revd-check-place
	$(MAKE) --no-print-directory revd-constraints-fault
	$(MAKE) --no-print-directory revd-gate-proof
	$(MAKE) --no-print-directory revd-mutant9-proof
	$(MAKE) --no-print-directory revd-equivalence
	$(MAKE) --no-print-directory revd-early

clean:
	rm -rf build/*
