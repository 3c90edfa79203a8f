# ------------------------------------------------------------
# revd.mk : revision D on gatesyn and laypnr
# ------------------------------------------------------------

# Revision D is a layout of its own from synthesis of its patched RTL
# (build/revd/src, metal revision 1's copy with gated memory clocks), in
# revision C's outline, with its own constraints, flow settings and work
# folder. Each target runs the matching target of revision A in an inner
# make with these variables.
REVD_LEVEL     = $(TOP)_revd
REVD_CONFIG    = signoff/$(REVD_LEVEL).toml
REVD_DIR       = build/revd
REVD_SDC_DIR   = constraints/revd
REVD_RESULTS   = $(CURDIR)/$(REVD_DIR)/flow/results/sky130hd/defect_detector/base
REVD_REPORTS   = $(CURDIR)/$(REVD_DIR)/flow/reports/sky130hd/defect_detector/base
REVD_SIM_DIR   = build/sims-revd
REVD_SPARE_PLAN ?= $(CURDIR)/flow/revc/spare_plan.tcl
REVD_RTL_NAMES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
REVD_FLOOR     := $(filter-out %/check_floorplan.tcl %/spare_plan.tcl,$(wildcard $(CURDIR)/flow/revc/*.tcl))

REVD_VARS = \
    RTL_FILES="$(addprefix $(REVD_SRC)/,$(REVD_RTL_NAMES))" \
    EQCHECK_RTL="$(addprefix $(REVD_SRC)/,$(REVD_RTL_NAMES))" \
    SIM_RTL="$(addprefix $(REVD_SRC)/,$(REVD_RTL_NAMES))" \
    SYNTH_DIR=$(REVD_DIR)/synth \
    SYNTH_SDC=$(REVD_SDC_DIR)/func.sdc \
    FLOW_WORK=$(CURDIR)/$(REVD_DIR)/flow \
    FLOW_CONFIG=$(CURDIR)/flow/revd/config.mk \
    FLOW_EXTRA_SOURCES="$(REVD_FLOOR)" \
    FLOW_CHECK_SCRIPT=$(CURDIR)/flow/revd/check_floorplan.tcl \
    FLOW_NETLIST=$(REVD_DIR)/synth/$(TOP).v \
    FLOW_SDC=$(REVD_SDC_DIR)/func.sdc \
    SDC_DIR=$(REVD_SDC_DIR) \
    SPARE_PLAN=$(REVD_SPARE_PLAN) \
    EQCHECK_DIR=$(REVD_DIR)/eqcheck

REVD_MAKE = $(MAKE) --no-print-directory $(REVD_VARS)

-include tools/revd_equivalence.mk

.PHONY: revd-synth revd-place revd-check-place revd-equivalence revd-equivalence-synth revd-early \
        revd-cts revd-grt revd-final revd-trial-clock revd-bench revd-function revd-constraints-fault \
        revd-gate-proof revd-memory-clocks \
        signoff-revd-own signoff-revd-run

# ------------------------------------------------------------
# Synthesis and layout
# ------------------------------------------------------------

revd-synth: revd-src
	$(REVD_MAKE) synth

revd-place: revd-synth
	$(REVD_MAKE) flow-place

revd-cts: revd-place
	$(REVD_MAKE) flow-cts

revd-grt: revd-cts
	$(REVD_MAKE) flow-grt

revd-final: revd-synth
	$(REVD_MAKE) flow-final

# Clock trial at ss and ff on the database after global route and its
# repair, on the placement estimate: tree figures, then the memory clock
# pins against their input registers and hold at their input pins
revd-trial-clock: revd-grt
	$(REVD_MAKE) flow-clock CLOCK_INPUT=$(REVD_RESULTS)/5_1_grt.odb CLOCK_SPEF_DIR= \
	    CLOCK_CORNERS="ss_100C_1v60 ff_n40C_1v95" CLOCK_REPORTS=$(REVD_REPORTS)/trial
	$(MAKE) --no-print-directory revd-memory-clocks REVD_MEMORY_DB=$(REVD_RESULTS)/5_1_grt.odb \
	    REVD_MEMORY_SPEF= REVD_MEMORY_REPORTS=$(REVD_REPORTS)/trial

# ------------------------------------------------------------
# Memory clock pins
# ------------------------------------------------------------

# One session a corner, on extracted parasitics of the routed level
# unless REVD_MEMORY_SPEF is empty
REVD_MEMORY_DB      ?= $(REVD_RESULTS)/6_final.odb
REVD_MEMORY_SPEF    ?= $(REVD_REPORTS)
REVD_MEMORY_REPORTS ?= $(REVD_REPORTS)
REVD_SRAM_LIB        = $(CURDIR)/$(REVD_DIR)/flow/views/$(SRAM_NAME)_TT_1p8V_25C.lib

.PHONY: revd-memory-clocks
revd-memory-clocks:
	@mkdir -p $(REVD_MEMORY_REPORTS)
	@status=0; \
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    report=$(REVD_MEMORY_REPORTS)/memory_clocks_$$corner.rpt; \
	    FLOW_DB=$(REVD_MEMORY_DB) FLOW_SDC=$(CURDIR)/$(REVD_SDC_DIR)/func.sdc FLOW_CORNER=$$corner \
	    FLOW_LIBS="$(KIT_LIB)/sky130_fd_sc_hd__$$corner.lib $(REVD_SRAM_LIB)" \
	    FLOW_SPEF=$(if $(REVD_MEMORY_SPEF),$(REVD_MEMORY_SPEF)/rc_$$corner.spef) \
	    $(LAYPNR) -exit $(CURDIR)/flow/memory_clocks.tcl > $$report 2>&1 || status=1; \
	    sed -n '/^memory clocks/,$$p' $$report; \
	done; \
	exit $$status

# ------------------------------------------------------------
# Checks of the placed level
# ------------------------------------------------------------

revd-check-place: revd-place
	$(REVD_MAKE) flow-check flow-constraints

revd-constraints-fault: revd-place
	$(REVD_MAKE) constraints-tied-fault

revd-equivalence: revd-place
	$(REVD_MAKE) equivalence

revd-equivalence-synth: revd-synth
	$(REVD_MAKE) equivalence-synth

revd-early: revd-place
	signoff run $(REVD_CONFIG) --early $(REVD_RESULTS)/3_3_place_gp.def --out build/signoff/$(REVD_LEVEL).early

# The locked bench and the patched copy's runs, from the level's design file
revd-bench: revd-src m1-src
	signoff run $(REVD_CONFIG) --only lock,design,bench --out build/signoff/$(REVD_LEVEL).bench

revd-function: revd-src m1-src
	signoff run $(REVD_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/$(REVD_LEVEL).function

# ------------------------------------------------------------
# Sign-off of the routed level
# ------------------------------------------------------------

ifneq ($(FLOW_REPORTS),$(REVD_REPORTS))
$(eval $(call extract_rules,$(REVD_REPORTS),$(REVD_RESULTS)/6_final.def))
endif

# The memory gate property, revision D's RTL against revision C's, scan
# shift through all eight chains, reset from unknown on the routed
# netlist, clock figures at each corner, floorplan and memory clocks,
# spares with the reach rule and its failure on a damaged copy, the
# synthesized netlist proved equal to the patched RTL, and last the
# memory clock pins against their input registers at ss and ff
signoff-revd-own: revd-final
	$(MAKE) --no-print-directory revd-gate-proof
	$(MAKE) --no-print-directory revd-rtl-equivalence
	$(REVD_MAKE) sim-scan SIM_DIR=$(REVD_SIM_DIR) SCAN_DB=$(REVD_RESULTS)/6_final.odb
	$(REVD_MAKE) sim-xcheck-netlist SIM_DIR=$(REVD_SIM_DIR) XCHECK_NETLIST=$(REVD_RESULTS)/6_final.v
	$(REVD_MAKE) flow-clock
	$(REVD_MAKE) flow-check FLOW_CHECK_INPUT=$(REVD_RESULTS)/6_final.odb
	$(REVD_MAKE) flow-spares
	$(REVD_MAKE) flow-spares-reach-fault
	$(REVD_MAKE) equivalence-synth
	$(MAKE) --no-print-directory revd-memory-clocks

signoff-revd-run: revd-final
	signoff run $(REVD_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(REVD_LEVEL)

# ------------------------------------------------------------
# Memory clock gate property
# ------------------------------------------------------------

# The wrapper of a gated memory, proved to pass the edge of every cycle
# in which its port is selected; a copy whose gate takes the write
# enable must end in a counterexample
revd-gate-proof: revd-src formal/memory_gate.sby formal/memory_gate_check.sv formal/cells.v
	@mkdir -p $(REVD_DIR)/formal
	sed 's/\.enable      (p0_en)/.enable      (p0_we)/' $(REVD_SRC)/rtl/sram_512x32.v > $(REVD_DIR)/formal/sram_512x32_broken.v
	@cmp -s $(REVD_SRC)/rtl/sram_512x32.v $(REVD_DIR)/formal/sram_512x32_broken.v \
	    && { echo "revd-gate-proof: the broken copy equals the wrapper"; exit 1; } || true
	cd formal && sby -f --prefix ../$(REVD_DIR)/formal/memory_gate memory_gate.sby gate broken \
	    > ../$(REVD_DIR)/formal/memory_gate.log 2>&1 || { tail -n 20 ../$(REVD_DIR)/formal/memory_gate.log; exit 1; }
	grep -E 'DONE|successful proof|failed assertion' $(REVD_DIR)/formal/memory_gate.log
	grep -q 'memory_gate_gate\] DONE (PASS' $(REVD_DIR)/formal/memory_gate.log
	grep -q 'memory_gate_broken\] DONE (FAIL' $(REVD_DIR)/formal/memory_gate.log
