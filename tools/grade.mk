# ------------------------------------------------------------
# grade.mk : 100 MHz grade on gatesyn and laypnr
# ------------------------------------------------------------

# The grade is revision A's flow in a work folder of its own, with its
# own netlist, constraints and flow settings. Each target runs the
# matching target of revision A in an inner make with these variables.
GRADE_LEVEL    = $(TOP)_100mhz
GRADE_CONFIG   = signoff/$(GRADE_LEVEL).toml
GRADE_DIR      = build/grade
GRADE_SDC_DIR  = constraints/100mhz
GRADE_RESULTS  = $(CURDIR)/$(GRADE_DIR)/flow/results/sky130hd/defect_detector/base
GRADE_REPORTS  = $(CURDIR)/$(GRADE_DIR)/flow/reports/sky130hd/defect_detector/base
GRADE_SIM_DIR  = build/sims-100mhz

GRADE_VARS = \
    SYNTH_DIR=$(GRADE_DIR)/synth \
    SYNTH_SDC=$(GRADE_SDC_DIR)/func.sdc \
    FLOW_WORK=$(CURDIR)/$(GRADE_DIR)/flow \
    FLOW_CONFIG=$(CURDIR)/flow/config_100mhz.mk \
    FLOW_NETLIST=$(GRADE_DIR)/synth/$(TOP).v \
    FLOW_SDC=$(GRADE_SDC_DIR)/func.sdc \
    SDC_DIR=$(GRADE_SDC_DIR) \
    EQCHECK_DIR=$(GRADE_DIR)/eqcheck

GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_VARS)

.PHONY: grade-synth grade-place grade-check-place grade-equivalence grade-equivalence-synth grade-early \
        grade-bench grade-function grade-final grade-paths signoff-100mhz-own signoff-100mhz-run

# ------------------------------------------------------------
# Synthesis and layout
# ------------------------------------------------------------

grade-synth:
	$(GRADE_MAKE) synth

grade-place:
	$(GRADE_MAKE) flow-place

grade-final:
	$(GRADE_MAKE) flow-final

# ------------------------------------------------------------
# Checks of the placed grade, as CI runs them on revision A
# ------------------------------------------------------------

grade-check-place:
	$(GRADE_MAKE) flow-check flow-constraints

grade-equivalence:
	$(GRADE_MAKE) equivalence

grade-equivalence-synth:
	$(GRADE_MAKE) equivalence-synth

grade-early: grade-place
	signoff run $(GRADE_CONFIG) --early $(GRADE_RESULTS)/3_3_place_gp.def --out build/signoff/$(GRADE_LEVEL).early

# The locked bench at the grade's period, from the grade's design file
grade-bench:
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out build/signoff/$(GRADE_LEVEL).bench

grade-function:
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/$(GRADE_LEVEL).function

# ------------------------------------------------------------
# Worst setup paths by unit
# ------------------------------------------------------------

# GRADE_STAGE names a saved database of the grade. Parasitics follow the
# stage, placement estimate before global route and global routes after
# it; a SPEF file may be given instead.
GRADE_STAGE      ?= 5_1_grt
GRADE_PARASITICS ?= $(if $(filter 2_% 3_% 4_%,$(GRADE_STAGE)),placement,global_routing)

grade-paths:
	FLOW_DB=$(GRADE_RESULTS)/$(GRADE_STAGE).odb \
	FLOW_LIBS="$(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(GRADE_DIR)/flow/views/$(SRAM_NAME)_TT_1p8V_25C.lib" \
	FLOW_SDC=$(GRADE_SDC_DIR)/func.sdc GROUP_PARASITICS=$(GRADE_PARASITICS) \
	$(LAYPNR) -exit $(CURDIR)/flow/group_paths.tcl > $(GRADE_REPORTS)/groups_$(GRADE_STAGE).rpt 2>&1 \
	    || { tail -n 20 $(GRADE_REPORTS)/groups_$(GRADE_STAGE).rpt; exit 1; }
	sed -n '/^group paths/,/^Startpoint/p' $(GRADE_REPORTS)/groups_$(GRADE_STAGE).rpt | grep -v '^Startpoint'

# ------------------------------------------------------------
# Sign-off of the routed grade
# ------------------------------------------------------------

# Scan shift through all eight chains, reset from unknown on the routed
# netlist, clock figures at each corner, floorplan, spares, and the
# synthesized netlist proved equal to the RTL
signoff-100mhz-own: grade-final
	$(GRADE_MAKE) sim-scan SIM_DIR=$(GRADE_SIM_DIR) SCAN_DB=$(GRADE_RESULTS)/6_final.odb
	$(GRADE_MAKE) sim-xcheck-netlist SIM_DIR=$(GRADE_SIM_DIR) XCHECK_NETLIST=$(GRADE_RESULTS)/6_final.v
	$(GRADE_MAKE) flow-clock
	$(GRADE_MAKE) flow-check FLOW_CHECK_INPUT=$(GRADE_RESULTS)/6_final.odb
	$(GRADE_MAKE) flow-spares
	$(GRADE_MAKE) equivalence-synth

# Parasitics as sign-off extracts them, for the views; an inner make on
# the grade's folder has this rule from tools/flow.mk already
ifneq ($(FLOW_REPORTS),$(GRADE_REPORTS))
$(eval $(call extract_rules,$(GRADE_REPORTS),$(GRADE_RESULTS)/6_final.def))
endif

signoff-100mhz-run: grade-final
	signoff run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(GRADE_LEVEL)

# ------------------------------------------------------------
# Revision B at 100 MHz
# ------------------------------------------------------------

# Revision B's I/O ECO (tools/eco.mk) run by the grade's inner make, on
# the grade's routed database, with the level's constraints. Its
# results sit beside the grade's as the flow variant revb.
REVB100_LEVEL    = $(TOP)_revb_100mhz
REVB100_CONFIG   = signoff/$(REVB100_LEVEL).toml
REVB100_SDC_DIR  = constraints/revb_100mhz
REVB100_RESULTS  = $(CURDIR)/$(GRADE_DIR)/flow/results/sky130hd/defect_detector/revb
REVB100_REPORTS  = $(CURDIR)/$(GRADE_DIR)/flow/reports/sky130hd/defect_detector/revb
REVB100_SIM_DIR  = build/sims-revb-100mhz

REVB100_VARS = \
    ECO_BASE="the grade" \
    ECO_SDC=$(REVB100_SDC_DIR)/func.sdc \
    ECO_SDCS="$(wildcard $(REVB100_SDC_DIR)/*.sdc)" \
    TIMING_SDC_DIR=$(REVB100_SDC_DIR)

REVB100_MAKE = $(GRADE_MAKE) $(REVB100_VARS)

# Parasitics of the level's routed DEF, for the views; the inner make has
# this rule from tools/eco.mk already
ifneq ($(ECO_REPORTS),$(REVB100_REPORTS))
$(eval $(call extract_rules,$(REVB100_REPORTS),$(REVB100_RESULTS)/6_final.def))
endif

.PHONY: revb100-eco revb100-check revb100-constraints revb100-early revb100-paths \
        signoff-revb-100mhz-own signoff-revb-100mhz-run

revb100-eco:
	$(REVB100_MAKE) eco

# Event pins on the lower third of the west edge in order, every other
# pin, the macros and the outline as the grade has them
revb100-check: revb100-eco
	$(REVB100_MAKE) eco-check

# Unconstrained endpoints and names that match nothing, in both modes
revb100-constraints: revb100-eco
	$(REVB100_MAKE) flow-constraints SDC_DIR=$(REVB100_SDC_DIR) \
	    CONSTRAINTS_DEF=$(REVB100_RESULTS)/6_final.def

revb100-early: revb100-eco
	signoff run $(REVB100_CONFIG) --early $(REVB100_RESULTS)/6_final.def --out build/signoff/$(REVB100_LEVEL).early

# Worst paths by unit and the event paths on sign-off's parasitics at ss
revb100-paths: revb100-eco
	$(REVB100_MAKE) $(REVB100_REPORTS)/rc_ss_100C_1v60.spef
	FLOW_DB=$(REVB100_RESULTS)/6_final.odb \
	FLOW_LIBS="$(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(GRADE_DIR)/flow/views/$(SRAM_NAME)_TT_1p8V_25C.lib" \
	FLOW_SDC=$(REVB100_SDC_DIR)/func.sdc GROUP_PARASITICS=$(REVB100_REPORTS)/rc_ss_100C_1v60.spef \
	$(LAYPNR) -exit $(CURDIR)/flow/group_paths.tcl > $(REVB100_REPORTS)/groups_6_final.rpt 2>&1 \
	    || { tail -n 20 $(REVB100_REPORTS)/groups_6_final.rpt; exit 1; }
	sed -n '/^group paths/,/^Startpoint/p' $(REVB100_REPORTS)/groups_6_final.rpt | grep -v '^Startpoint'
	sed -n '/^event paths/,/^Startpoint/p' $(REVB100_REPORTS)/groups_6_final.rpt | grep -v '^Startpoint'

# Scan shift through all eight chains, reset from unknown on the routed
# netlist, clock figures, pins, flat timing, revision B's budgets and
# the spares, as for revision B
signoff-revb-100mhz-own: revb100-eco
	$(REVB100_MAKE) sim-scan SIM_DIR=$(REVB100_SIM_DIR) SCAN_DB=$(REVB100_RESULTS)/6_final.odb
	$(REVB100_MAKE) sim-xcheck-netlist SIM_DIR=$(REVB100_SIM_DIR) XCHECK_NETLIST=$(REVB100_RESULTS)/6_final.v
	$(REVB100_MAKE) eco-clock
	$(REVB100_MAKE) eco-check
	$(REVB100_MAKE) eco-timing
	$(REVB100_MAKE) eco-budgets
	$(REVB100_MAKE) eco-spares

signoff-revb-100mhz-run: revb100-eco
	signoff run $(REVB100_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(REVB100_LEVEL)
