# ------------------------------------------------------------
# flow.mk : layout flow on laypnr to a merged GDS
# ------------------------------------------------------------

FLOW_WORK     ?= $(CURDIR)/build/flow
FLOW_CONFIG   := $(CURDIR)/flow/config.mk
FLOW_NETLIST  ?= build/synth/defect_detector.v
FLOW_SDC      ?= constraints/func.sdc
FLOW_RESULTS   = $(FLOW_WORK)/results/sky130hd/defect_detector/base
FLOW_REPORTS   = $(FLOW_WORK)/reports/sky130hd/defect_detector/base
FLOW_LOGS      = $(FLOW_WORK)/logs/sky130hd/defect_detector/base
FLOW_OBJECTS   = $(FLOW_WORK)/objects/sky130hd/defect_detector/base
FLOW_VIEWS     = $(FLOW_WORK)/views
FLOW_KEYS      = $(FLOW_WORK)/keys/base

LAYPNR        ?= $(shell command -v laypnr)
OPENROAD      ?= $(shell command -v openroad)

SRAM_NAME     := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_REF      := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
PLATFORM_DIR  := $(FLOW_HOME)/platforms/sky130hd
FLOW_LEFS      = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
                 $(FLOW_VIEWS)/$(SRAM_NAME).lef

# A level with an outline of its own adds its scripts in FLOW_EXTRA_SOURCES
FLOW_EXTRA_SOURCES ?=
FLOW_SOURCES  := $(FLOW_CONFIG) $(addprefix $(CURDIR)/flow/, \
    outline.tcl common.tcl macros.tcl tapcell.tcl pdn.tcl pins.tcl scan_insert.tcl event_region.tcl scan_stitch.tcl \
    notch_clear.tcl) $(FLOW_EXTRA_SOURCES)

# Settings that the flow reads from the environment, by stage; a value
# given on the command line overrides the flow settings' own
FLOOR_SETTINGS = NUM_CORES SCAN_CONTROLS_FREE PORT_BUDGETS_REVB CELL_AREA_UM2 PLACE_DENSITY \
    REVC_SLOT_UM REVC_MAX_DIE_UM2 REVC_COLUMN_UM REVC_GAP_UM REVC_EAST_STRIP_UM REVC_SOUTH_STRIP_UM \
    REVC_CHANNEL_UM REVC_NORTH_STRIP_UM
PLACE_SETTINGS = SPARE_PLAN
CLOCK_SETTINGS = CLOCK_ROOT CLOCK_REPEATER_SPAN CLOCK_TAP_SINKS CLOCK_MEMORY_REACH CLOCK_MEMORY_GATES
ROUTE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# The stock flow runs on laypnr; synthesis comes from gatesyn, so the
# flow starts from a copy of its netlist and never calls Yosys.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_CONFIG) \
    WORK_HOME=$(FLOW_WORK) \
    OPENROAD_EXE=$(LAYPNR) \
    SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
    SDC_FILE=$(abspath $(FLOW_SDC))

FLOW_STEPS = do-1_synth \
    do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
    do-2_floorplan do-2_floorplan.sdc \
    do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

.PHONY: flow-place flow-cts flow-grt flow-route flow-final flow-clock flow-clock-branches flow-check flow-views flow-clean \
        flow-spares flow-spares-fault flow-spares-reach-fault

flow-place: $(FLOW_RESULTS)/3_3_place_gp.def $(FLOW_REPORTS)/3_3_place_gp.png

# ------------------------------------------------------------
# Run-time SRAM views
# ------------------------------------------------------------

# The kit's view sets a 0.04 ns slew limit on the inputs that no cell
# meets, which stops repair at the slow corner; the SDC bounds those
# pins instead. Its LEF has no antenna values, so each input pin gets a
# gate area for the router's antenna repair.
flow-views: $(FLOW_VIEWS)/$(SRAM_NAME)_TT_1p8V_25C.lib $(FLOW_VIEWS)/$(SRAM_NAME).lef

$(eval $(call content_key,$(FLOW_KEYS)/sram_lib.key,$(SRAM_REF)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib,))
$(eval $(call content_key,$(FLOW_KEYS)/sram_lef.key,$(SRAM_REF)/lef/$(SRAM_NAME).lef,))

$(FLOW_VIEWS)/$(SRAM_NAME)_TT_1p8V_25C.lib: $(FLOW_KEYS)/sram_lib.key
	mkdir -p $(@D)
	sed -E '/^\s*max_transition\s*:\s*0\.04\s*;/d' $(SRAM_REF)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib > $@

$(FLOW_VIEWS)/$(SRAM_NAME).lef: $(FLOW_KEYS)/sram_lef.key
	mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $(SRAM_REF)/lef/$(SRAM_NAME).lef > $@

# ------------------------------------------------------------
# Synthesis to global placement
# ------------------------------------------------------------

# The flow's do- steps check no dependencies of their own, so the whole
# run repeats exactly when the content of one of these inputs changes.
# A level's flow settings may include config.mk beside them. Each key
# also holds the key of every built input, so that make -n shows the
# stages after a change as well.
FLOW_SETTINGS_FILES = $(sort $(FLOW_CONFIG) $(wildcard $(dir $(FLOW_CONFIG))config.mk))
FLOW_NETLIST_KEY    = $(if $(filter $(FLOW_NETLIST),$(SYNTH_NETLIST)),$(SYNTH_KEY))

$(eval $(call content_key,$(FLOW_KEYS)/3_3_place_gp.key,$(FLOW_NETLIST) $(FLOW_NETLIST_KEY) $(FLOW_SDC) \
    $(filter-out $(FLOW_SETTINGS_FILES),$(FLOW_SOURCES)) $(FLOW_SETTINGS_FILES) \
    $(FLOW_VIEWS)/$(SRAM_NAME)_TT_1p8V_25C.lib $(FLOW_VIEWS)/$(SRAM_NAME).lef $(FLOW_KEYS)/sram_lib.key $(FLOW_KEYS)/sram_lef.key,\
    FLOW_CONFIG FLOW_EXTRA_SOURCES FLOW_NETLIST FLOW_SDC FLOW_HOME LAYPNR $(FLOOR_SETTINGS)))
$(eval $(call content_key,$(FLOW_KEYS)/3_3_place_gp_def.key,\
    $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_KEYS)/3_3_place_gp.key $(CURDIR)/flow/write_def.tcl,LAYPNR))
$(eval $(call content_key,$(FLOW_KEYS)/3_3_place_gp_png.key,$(FLOW_RESULTS)/3_3_place_gp.def $(FLOW_KEYS)/3_3_place_gp_def.key \
    $(FLOW_VIEWS)/$(SRAM_NAME).lef $(FLOW_KEYS)/sram_lef.key $(CURDIR)/flow/picture.tcl,OPENROAD FLOW_LEFS))

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_KEYS)/3_3_place_gp.key
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS) $(FLOW_OBJECTS)
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) $(FLOW_STEPS)
	$(FLOW_MAKE) vars

$(FLOW_RESULTS)/3_3_place_gp.def: $(FLOW_KEYS)/3_3_place_gp_def.key
	FLOW_DB=$(FLOW_RESULTS)/3_3_place_gp.odb FLOW_DEF=$@ $(LAYPNR) -exit $(CURDIR)/flow/write_def.tcl

$(FLOW_REPORTS)/3_3_place_gp.png: $(FLOW_KEYS)/3_3_place_gp_png.key
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen \
	FLOW_LEFS="$(FLOW_LEFS)" FLOW_DEF=$(FLOW_RESULTS)/3_3_place_gp.def FLOW_IMAGE=$@ \
	$(OPENROAD) -no_init -exit $(CURDIR)/flow/picture.tcl

# ------------------------------------------------------------
# Detailed placement to GDS
# ------------------------------------------------------------

# Each stage starts from the database of the one before; a changed hook
# reruns its stage and those after it.
FLOW_CLOSURE  := $(CURDIR)/flow/closure.mk
PLACE_HOOKS   := $(addprefix $(CURDIR)/flow/, place_hooks.tcl region_release.tcl spare_cells.tcl spare_plan.tcl register_reach.tcl \
    common.tcl tie_padding.tcl) $(SPARE_PLAN)
CTS_HOOKS     := $(addprefix $(CURDIR)/flow/, tie_padding.tcl clock_trunk.tcl clock_balance.tcl memory_pads.tcl post_cts.tcl)
ROUTE_HOOKS   := $(addprefix $(CURDIR)/flow/, route_layers.tcl antenna_repair.tcl memory_pad_trim.tcl)
MEND_SCRIPTS  := $(addprefix $(CURDIR)/flow/, reset_mend.tcl route_layers.tcl tie_padding.tcl) $(CURDIR)/tools/metal_route.tcl
MEND_CHANGE   := eco/bridge/change.txt
MEND_THREADS  ?= 8

flow-cts:   $(FLOW_RESULTS)/4_cts.odb
flow-grt:   $(FLOW_RESULTS)/5_1_grt.odb
flow-route: $(FLOW_RESULTS)/5_route.odb
flow-final: $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.gds $(FLOW_REPORTS)/6_final.png

# Stage keys: the database before, its key, the stage's own files and
# settings
$(eval $(call content_key,$(FLOW_KEYS)/3_place.key,$(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_KEYS)/3_3_place_gp.key \
    $(FLOW_CLOSURE) $(PLACE_HOOKS),$(PLACE_SETTINGS)))
$(eval $(call content_key,$(FLOW_KEYS)/4_cts.key,$(FLOW_RESULTS)/3_place.odb $(FLOW_KEYS)/3_place.key $(CTS_HOOKS),\
    $(CLOCK_SETTINGS)))
$(eval $(call content_key,$(FLOW_KEYS)/5_1_grt.key,$(FLOW_RESULTS)/4_cts.odb $(FLOW_KEYS)/4_cts.key $(ROUTE_HOOKS),\
    $(ROUTE_SETTINGS)))
$(eval $(call content_key,$(FLOW_KEYS)/5_route.key,$(FLOW_RESULTS)/5_1_grt.odb $(FLOW_KEYS)/5_1_grt.key,))
$(eval $(call content_key,$(FLOW_KEYS)/6_final.key,$(FLOW_RESULTS)/5_route.odb $(FLOW_KEYS)/5_route.key \
    $(MEND_SCRIPTS) $(MEND_CHANGE) $(FLOW_KEYS)/sram_lib.key,MEND_THREADS ECO_SLOW_LIBS ECO_FAST_LIBS LAYPNR))
$(eval $(call content_key,$(FLOW_KEYS)/6_final_gds.key,$(FLOW_RESULTS)/6_final.def $(FLOW_KEYS)/6_final.key,))
$(eval $(call content_key,$(FLOW_KEYS)/6_final_png.key,$(FLOW_RESULTS)/6_final.def $(FLOW_KEYS)/6_final.key \
    $(CURDIR)/flow/routed_picture.tcl $(CURDIR)/flow/mark_spares.py,OPENROAD FLOW_LEFS PYTHON))

$(FLOW_RESULTS)/3_place.odb: $(FLOW_KEYS)/3_place.key
	$(FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_KEYS)/4_cts.key
	$(FLOW_MAKE) do-4_1_cts do-4_cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_KEYS)/5_1_grt.key
	$(FLOW_MAKE) do-5_1_grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_KEYS)/5_route.key
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The register bridge mend (eco/bridge/) is a metal-only change on the
# routed and filled database, ahead of the final report: every level
# that starts from this stage's database carries it
$(FLOW_RESULTS)/6_final.def: $(FLOW_KEYS)/6_final.key
	$(FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc
	mv $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_1_fill_unmended.odb
	mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	MEND_START=$(FLOW_RESULTS)/6_1_fill_unmended.odb MEND_OUT=$(FLOW_RESULTS)/6_1_fill.odb \
	MEND_SDC=$(FLOW_RESULTS)/6_1_fill.sdc MEND_CHANGE=$(CURDIR)/$(MEND_CHANGE) MEND_REPORTS=$(FLOW_REPORTS) \
	MEND_THREADS=$(MEND_THREADS) MEND_ROUTE_HOOK=$(CURDIR)/tools/metal_route.tcl \
	MEND_SLOW_LIBS="$(ECO_SLOW_LIBS)" MEND_FAST_LIBS="$(ECO_FAST_LIBS)" \
	MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 \
	$(LAYPNR) -exit $(CURDIR)/flow/reset_mend.tcl > $(FLOW_LOGS)/6_mend.log 2>&1 \
	    || { grep -E '^mend:|ERROR|Error' $(FLOW_LOGS)/6_mend.log; exit 1; }
	@grep -E '^mend:' $(FLOW_LOGS)/6_mend.log | cut -c 1-200
	$(FLOW_MAKE) do-6_final.sdc do-6_report

$(FLOW_RESULTS)/6_final.gds: $(FLOW_KEYS)/6_final_gds.key
	$(FLOW_MAKE) do-gds

$(FLOW_REPORTS)/6_final.png: $(FLOW_KEYS)/6_final_png.key
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen \
	FLOW_LEFS="$(FLOW_LEFS)" FLOW_DEF=$(FLOW_RESULTS)/6_final.def FLOW_IMAGE=$@ \
	$(OPENROAD) -no_init -exit $(CURDIR)/flow/routed_picture.tcl
	$(PYTHON) $(CURDIR)/flow/mark_spares.py $(FLOW_RESULTS)/6_final.def $@ $@

# ------------------------------------------------------------
# Parasitics of a routed layout, as sign-off extracts them
# ------------------------------------------------------------

# One openroad session a corner, from the routed DEF: laypnr's extractor
# gave 5.8% more capacitance than sign-off's on R7's layout, and openroad
# cannot read laypnr's database. Cut layers take the kit's resistances.
KIT_LIB             := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
KIT_RC              := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
KIT_CUTS            := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
RC_CORNERS          := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# Extraction rules of each corner: slow with maximum, fast with minimum
rc_of = $(if $(findstring ss_,$(1)),max,$(if $(findstring ff_,$(1)),min,nom))

# $(1): folder of the SPEF files, $(2): routed DEF, $(3): its key
define extract_rules
$(foreach corner,$(RC_CORNERS),
$(call content_key,$(1)/rc_$(corner).key,$(2) $(3) $(CURDIR)/flow/extract_rc.tcl $(FLOW_VIEWS)/$(SRAM_NAME).lef \
    $(KIT_CUTS) $(KIT_RC).$(call rc_of,$(corner)).calibre,OPENROAD FLOW_LEFS))

$(1)/rc_%.spef: $(1)/rc_%.key
	@mkdir -p $$(@D)
	EXTRACT_DEF=$(2) EXTRACT_LEFS="$(FLOW_LEFS)" EXTRACT_CUTS=$(KIT_CUTS) \
	EXTRACT_RULES=$(KIT_RC).$$(call rc_of,$$*).calibre EXTRACT_SPEF=$$@.tmp \
	$(OPENROAD) -no_init -threads 1 -exit $(CURDIR)/flow/extract_rc.tcl > $(1)/rc_$$*.log 2>&1 \
	    || { tail -n 20 $(1)/rc_$$*.log; rm -f $$@.tmp; exit 1; }
	mv $$@.tmp $$@
endef

$(eval $(call extract_rules,$(FLOW_REPORTS),$(FLOW_RESULTS)/6_final.def,$(FLOW_KEYS)/6_final.key))

# ------------------------------------------------------------
# Clock tree figures
# ------------------------------------------------------------

# One session a corner, each with only that corner's views loaded and
# the parasitics above: maximum RC at the slow corner, nominal at the
# typical one, minimum at the fast one. A database that is not routed
# (CLOCK_SPEF_DIR empty) is timed on the placement estimate.
CLOCK_INPUT         ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_SPEF_DIR      ?= $(FLOW_REPORTS)
CLOCK_CORNERS       ?= $(RC_CORNERS)
CLOCK_MAX_INSERTION ?= 3.5
CLOCK_MAX_SKEW      ?= 0.6
CLOCK_REPORTS       ?= $(FLOW_REPORTS)
# A level checked on another level's flow names its SDC here: FLOW_SDC
# is a setting of that flow's stages and would rebuild them
CLOCK_SDC           ?= $(FLOW_SDC)
SRAM_LIB             = $(FLOW_VIEWS)/$(SRAM_NAME)_TT_1p8V_25C.lib

flow-clock: $(CLOCK_INPUT) $(SRAM_LIB) $(if $(CLOCK_SPEF_DIR),$(foreach c,$(CLOCK_CORNERS),$(CLOCK_SPEF_DIR)/rc_$(c).spef))
	@mkdir -p $(CLOCK_REPORTS)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	    report=$(CLOCK_REPORTS)/clock_$$corner.rpt; \
	    FLOW_DB=$(CLOCK_INPUT) FLOW_SDC=$(abspath $(CLOCK_SDC)) FLOW_CORNER=$$corner \
	    FLOW_LIBS="$(KIT_LIB)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIB)" \
	    FLOW_SPEF=$(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/rc_$$corner.spef) \
	    CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) \
	    $(LAYPNR) -exit $(CURDIR)/flow/clock_report.tcl > $$report 2>&1 || status=1; \
	    sed -n '/^clock figures/,$$p' $$report; \
	done; \
	exit $$status

# Arrivals by trunk branch at ss, on the parasitics that flow-clock
# reads there
flow-clock-branches: $(CLOCK_SPEF_DIR)/rc_ss_100C_1v60.spef
	FLOW_DB=$(CLOCK_INPUT) FLOW_SDC=$(abspath $(FLOW_SDC)) FLOW_CORNER=ss_100C_1v60 \
	FLOW_LIBS="$(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)" \
	FLOW_SPEF=$< \
	$(LAYPNR) -exit $(CURDIR)/flow/clock_branches.tcl > $(FLOW_REPORTS)/clock_branches_ss.rpt 2>&1 \
	    || { tail -n 20 $(FLOW_REPORTS)/clock_branches_ss.rpt; exit 1; }
	sed -n '/^clock branches/,$$p' $(FLOW_REPORTS)/clock_branches_ss.rpt

# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------

# Each spare of flow/spare_plan.tcl on the routed database: cell, place,
# ties, clock tree, and the reach of every register to a cluster
SPARES_DB ?= $(FLOW_RESULTS)/6_final.odb

flow-spares: $(SPARES_DB)
	@FLOW_DB=$(SPARES_DB) SPARES_CHANGE=$(SPARES_CHANGE) SPARE_PLAN=$(SPARE_PLAN) $(LAYPNR) -exit $(CURDIR)/flow/check_spares.tcl > $(basename $(SPARES_DB)).spares.rpt 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|spares)' $(basename $(SPARES_DB)).spares.rpt || echo "spares-check: no verdict"; \
	exit $$status

# The check on a scratch copy with one tie lost, one spare resized, one
# removed and one flop off its tree must fail on each
SPARES_FAULT_DB = $(FLOW_WORK)/spares_fault/6_final.odb

flow-spares-fault: $(SPARES_DB) tests/cases/spares_fault.tcl
	@mkdir -p $(dir $(SPARES_FAULT_DB))
	@FLOW_DB=$(SPARES_DB) FAULT_DB=$(SPARES_FAULT_DB) $(LAYPNR) -exit tests/cases/spares_fault.tcl \
	    > $(dir $(SPARES_FAULT_DB))/fault.log 2>&1 || { tail -n 20 $(dir $(SPARES_FAULT_DB))/fault.log; exit 1; }
	@if $(MAKE) --no-print-directory flow-spares SPARES_DB=$(SPARES_FAULT_DB); then \
	    echo "flow-spares-fault: the check passed a damaged database"; exit 1; fi
	@report=$(basename $(SPARES_FAULT_DB)).spares.rpt; \
	for finding in 'spare_c05_nand2_2_0/A: tied to' 'spare_c10_inv_2_1: resized' \
	               'spare_c20_xor2_2_0: removed' 'spare_c17_clk_flop_1: on the clk pin'; do \
	    grep -q "^FAIL $$finding" $$report || { echo "flow-spares-fault: no finding '$$finding'"; exit 1; }; \
	done; \
	echo "flow-spares-fault: the check failed on all four faults"

# The reach check on a scratch copy with the single spare buffers near
# one drive-1 gate removed must fail on that gate and on those buffers
SPARES_REACH_FAULT_DB = $(FLOW_WORK)/spares_reach_fault/6_final.odb

flow-spares-reach-fault: $(SPARES_DB) tests/cases/spares_reach_fault.tcl
	@mkdir -p $(dir $(SPARES_REACH_FAULT_DB))
	@FLOW_DB=$(SPARES_DB) FAULT_DB=$(SPARES_REACH_FAULT_DB) SPARE_PLAN=$(SPARE_PLAN) \
	    $(LAYPNR) -exit tests/cases/spares_reach_fault.tcl \
	    > $(dir $(SPARES_REACH_FAULT_DB))/fault.log 2>&1 || { tail -n 20 $(dir $(SPARES_REACH_FAULT_DB))/fault.log; exit 1; }
	@if $(MAKE) --no-print-directory flow-spares SPARES_DB=$(SPARES_REACH_FAULT_DB); then \
	    echo "flow-spares-reach-fault: the check passed a damaged database"; exit 1; fi
	@report=$(basename $(SPARES_REACH_FAULT_DB)).spares.rpt; \
	gate=$$(sed -n 's/^spares_reach_fault: .* of \([^ ]*\)$$/\1/p' $(dir $(SPARES_REACH_FAULT_DB))/fault.log); \
	test -n "$$gate" || { echo "flow-spares-reach-fault: no gate named in the fault log"; exit 1; }; \
	grep -qF "FAIL $$gate (" $$report || { echo "flow-spares-reach-fault: no reach finding on $$gate"; exit 1; }; \
	grep -q '^FAIL spare_r[0-9]*_buf_2: removed' $$report || { echo "flow-spares-reach-fault: no finding on a removed buffer"; exit 1; }; \
	echo "flow-spares-reach-fault: the check failed on $$gate and on the removed buffers"

# ------------------------------------------------------------
# Floorplan and scan check
# ------------------------------------------------------------

FLOW_CHECK_INPUT  ?= $(FLOW_RESULTS)/3_3_place_gp.odb
FLOW_CHECK_SCRIPT ?= $(CURDIR)/flow/check_floorplan.tcl

flow-check: $(FLOW_CHECK_INPUT)
	FLOW_DB=$(FLOW_CHECK_INPUT) FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl FLOW_LEFS="$(FLOW_LEFS)" \
	SYNTH_COUNTS=$(SYNTH_DIR)/counts.txt \
	$(LAYPNR) -exit $(FLOW_CHECK_SCRIPT)

flow-clean:
	rm -rf $(FLOW_WORK)
