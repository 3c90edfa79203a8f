# ------------------------------------------------------------
# eco.mk : revision B's event pin move on laypnr
# ------------------------------------------------------------

# Revision B as a variant of the flow's work folder
ECO_VARIANT   = revb
ECO_RESULTS   = $(FLOW_WORK)/results/sky130hd/defect_detector/$(ECO_VARIANT)
ECO_REPORTS   = $(FLOW_WORK)/reports/sky130hd/defect_detector/$(ECO_VARIANT)
ECO_LOGS      = $(FLOW_WORK)/logs/sky130hd/defect_detector/$(ECO_VARIANT)
ECO_KEYS      = $(FLOW_WORK)/keys/$(ECO_VARIANT)
ECO_SDC       = constraints/revb/func.sdc
ECO_SDCS      = $(wildcard constraints/revb/*.sdc)
ECO_THREADS  ?= 8

ECO_SCRIPTS  := $(addprefix $(CURDIR)/flow/, eco_revb.tcl eco_event.tcl eco_freeze.tcl common.tcl \
    route_layers.tcl tie_padding.tcl antenna_repair.tcl)

# Settings of flow/config.mk and the platform
ECO_SLOW_LIBS  = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
ECO_FAST_LIBS  = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)
ECO_DONT_USE   = *probe* *lpflow*
ECO_FILL_CELLS = $(addprefix sky130_fd_sc_hd__, fill_1 fill_2 fill_4 fill_8)

ECO_FLOW_MAKE  = $(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) SDC_FILE=$(abspath $(ECO_SDC))

.PHONY: eco eco-check eco-clock eco-timing eco-budgets eco-spares

eco: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds $(ECO_REPORTS)/6_final.png

# ------------------------------------------------------------
# ECO stage
# ------------------------------------------------------------

# Written by each final report with its DEF
$(FLOW_RESULTS)/6_final.odb: | $(FLOW_RESULTS)/6_final.def ;
$(ECO_RESULTS)/6_final.odb: | $(ECO_RESULTS)/6_final.def ;

$(eval $(call content_key,$(ECO_KEYS)/6_eco_0_reva.key,$(FLOW_RESULTS)/6_final.odb $(FLOW_KEYS)/6_final.key,))
$(eval $(call content_key,$(ECO_KEYS)/6_1_fill.key,$(ECO_RESULTS)/6_eco_0_reva.odb $(ECO_KEYS)/6_eco_0_reva.key \
    $(ECO_SCRIPTS) $(ECO_SDCS) $(SRAM_LIB) $(FLOW_KEYS)/sram_lib.key,\
    ECO_SDC ECO_SDCS ECO_THREADS ECO_SLOW_LIBS ECO_FAST_LIBS ECO_DONT_USE ECO_FILL_CELLS LAYPNR))
$(eval $(call content_key,$(ECO_KEYS)/6_final.key,$(ECO_RESULTS)/6_1_fill.odb $(ECO_KEYS)/6_1_fill.key,ECO_SDC))
$(eval $(call content_key,$(ECO_KEYS)/6_final_gds.key,$(ECO_RESULTS)/6_final.def $(ECO_KEYS)/6_final.key,))
$(eval $(call content_key,$(ECO_KEYS)/6_final_png.key,$(ECO_RESULTS)/6_final.def $(ECO_KEYS)/6_final.key \
    $(CURDIR)/flow/routed_picture.tcl $(CURDIR)/flow/mark_spares.py,OPENROAD FLOW_LEFS PYTHON))

$(ECO_RESULTS)/6_eco_0_reva.odb: $(ECO_KEYS)/6_eco_0_reva.key
	mkdir -p $(@D)
	cp $(FLOW_RESULTS)/6_final.odb $@

# The stage saves 6_eco_1_grt.odb and 6_eco_2_route.odb on the way;
# ECO_FROM=2 or 3 in the environment restarts from one of them.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_KEYS)/6_1_fill.key
	mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	rm -f $@ $(ECO_RESULTS)/6_1_fill.sdc
	ECO_START=$(ECO_RESULTS)/6_eco_0_reva.odb ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) \
	ECO_SDC=$(abspath $(ECO_SDC)) ECO_THREADS=$(ECO_THREADS) \
	ECO_SLOW_LIBS="$(ECO_SLOW_LIBS)" ECO_FAST_LIBS="$(ECO_FAST_LIBS)" \
	ECO_DONT_USE="$(ECO_DONT_USE)" ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
	MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 \
	$(LAYPNR) -exit $(CURDIR)/flow/eco_revb.tcl > $(ECO_LOGS)/6_eco.log 2>&1 \
	    || { grep -E '^(freeze:|eco:|chains:|stage [0-9]:)|ERROR|Error' $(ECO_LOGS)/6_eco.log; exit 1; }
	@grep -E '^(chains:|legalized [0-9]|stage [0-9]:|antenna (repair|round)|eco:)' $(ECO_LOGS)/6_eco.log
	@cat $(ECO_REPORTS)/eco_counts.txt

# do-6_final.sdc copies the routed stage's SDC, which is the ECO's here
$(ECO_RESULTS)/6_final.def: $(ECO_KEYS)/6_final.key
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_FLOW_MAKE) do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_KEYS)/6_final_gds.key
	$(ECO_FLOW_MAKE) do-gds

$(ECO_REPORTS)/6_final.png: $(ECO_KEYS)/6_final_png.key
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen \
	FLOW_LEFS="$(FLOW_LEFS)" FLOW_DEF=$(ECO_RESULTS)/6_final.def FLOW_IMAGE=$@ \
	$(OPENROAD) -no_init -exit $(CURDIR)/flow/routed_picture.tcl
	$(PYTHON) $(CURDIR)/flow/mark_spares.py $(ECO_RESULTS)/6_final.def $@ $@

# ------------------------------------------------------------
# Pins and macros against revision A
# ------------------------------------------------------------

ECO_CHECK_INPUT ?= $(ECO_RESULTS)/6_final.odb
ECO_REFERENCE    = $(ECO_REPORTS)/reva_pins_macros.txt

$(ECO_REFERENCE): $(FLOW_RESULTS)/6_final.odb $(CURDIR)/flow/eco_check.tcl
	mkdir -p $(@D)
	FLOW_DB=$< FLOW_DUMP=$@ $(LAYPNR) -exit $(CURDIR)/flow/eco_check.tcl > $(ECO_REPORTS)/reva_pins_macros.log 2>&1 \
	    || { tail -n 5 $(ECO_REPORTS)/reva_pins_macros.log; exit 1; }

ECO_BASE ?= revision A

eco-check: $(ECO_CHECK_INPUT) $(ECO_REFERENCE)
	@FLOW_DB=$(ECO_CHECK_INPUT) FLOW_REFERENCE=$(ECO_REFERENCE) ECO_BASE="$(ECO_BASE)" \
	$(LAYPNR) -exit $(CURDIR)/flow/eco_check.tcl > $(ECO_REPORTS)/eco_check.log 2>&1; \
	status=$$?; \
	grep -E '^(ok|FAIL|.* west edge:|event run|eco_check)' $(ECO_REPORTS)/eco_check.log; \
	exit $$status

# ------------------------------------------------------------
# Clock figures and timing of revision B
# ------------------------------------------------------------

ECO_DB ?= $(ECO_RESULTS)/6_final.odb
ECO_SPEF_DIR ?= $(ECO_REPORTS)
ECO_SPEFS     = $(foreach c,$(CLOCK_CORNERS),$(ECO_SPEF_DIR)/rc_$(c).spef)

# Parasitics of the ECO's routed DEF, as for revision A
$(eval $(call extract_rules,$(ECO_REPORTS),$(ECO_RESULTS)/6_final.def,$(ECO_KEYS)/6_final.key))

eco-clock: $(ECO_DB) $(SRAM_LIB) $(ECO_SPEFS)
	@mkdir -p $(ECO_REPORTS)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	    report=$(ECO_REPORTS)/clock_$$corner.rpt; \
	    FLOW_DB=$(ECO_DB) FLOW_SDC=$(abspath $(ECO_SDC)) FLOW_CORNER=$$corner \
	    FLOW_LIBS="$(KIT_LIB)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIB)" \
	    FLOW_SPEF=$(ECO_SPEF_DIR)/rc_$$corner.spef \
	    CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) \
	    $(LAYPNR) -exit $(CURDIR)/flow/clock_report.tcl > $$report 2>&1 || status=1; \
	    sed -n '/^clock figures/,$$p' $$report; \
	done; \
	exit $$status

# One session a corner and mode
TIMING_SDC_DIR ?= constraints/revb

eco-timing: $(ECO_DB) $(SRAM_LIB) $(ECO_SPEFS)
	@mkdir -p $(ECO_REPORTS)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	    for mode in func shift; do \
	        report=$(ECO_REPORTS)/timing_$${mode}_$$corner.rpt; \
	        FLOW_DB=$(ECO_DB) FLOW_SDC=$(abspath $(TIMING_SDC_DIR))/$$mode.sdc \
	        FLOW_CORNER=$$corner FLOW_MODE=$$mode FLOW_THREADS=$(ECO_THREADS) \
	        FLOW_LIBS="$(KIT_LIB)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIB)" \
	        FLOW_SPEF=$(ECO_SPEF_DIR)/rc_$$corner.spef \
	        $(LAYPNR) -exit $(CURDIR)/flow/eco_timing.tcl > $$report 2>&1 || status=1; \
	        sed -n '/^timing figures/,$$p' $$report | grep -v '^timing figures: all'; \
	    done; \
	done; \
	if [ $$status -ne 0 ]; then echo "eco-timing: failed, reports in $(ECO_REPORTS)"; fi; \
	exit $$status

# Spares of revision B, unchanged by the ECO
eco-spares: $(ECO_DB)
	@$(MAKE) --no-print-directory flow-spares SPARES_DB=$(ECO_DB)

# Revision B's budgets as the SDC sets them. Sign-off's sdc check holds
# the ports to the first matching entry, which is revision A's locked
# one in every order tried, so this stands in for the tighter budgets.
ECO_BUDGETS = input smp_* 5.6 input evt_ready 6.1 output evt_* 6.1 input reg_* 18.0 output reg_* 18.0

eco-budgets: $(ECO_DB) $(SRAM_LIB)
	@mkdir -p $(ECO_REPORTS)
	@FLOW_DB=$(ECO_DB) FLOW_SDC=$(abspath $(or $(BUDGET_SDC),$(ECO_SDC))) \
	FLOW_LIBS="$(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)" \
	BUDGET_REPORT=$(ECO_REPORTS)/budgets BUDGETS="$(ECO_BUDGETS)" \
	$(LAYPNR) -exit $(CURDIR)/flow/check_budgets.tcl > $(ECO_REPORTS)/budgets.log 2>&1; \
	status=$$?; \
	grep -E '^budget' $(ECO_REPORTS)/budgets.log || echo "eco-budgets: no verdict"; \
	exit $$status
