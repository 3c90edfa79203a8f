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

LAYPNR        ?= $(shell command -v laypnr)
OPENROAD      ?= $(shell command -v openroad)

SRAM_NAME     := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_REF      := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
PLATFORM_DIR  := $(FLOW_HOME)/platforms/sky130hd
FLOW_LEFS      = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
                 $(FLOW_VIEWS)/$(SRAM_NAME).lef

FLOW_SOURCES  := $(FLOW_CONFIG) $(addprefix $(CURDIR)/flow/, \
    outline.tcl common.tcl macros.tcl tapcell.tcl pdn.tcl pins.tcl scan_insert.tcl event_region.tcl scan_stitch.tcl \
    notch_clear.tcl)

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

.PHONY: flow-place flow-cts flow-grt flow-route flow-final flow-clock flow-clock-branches flow-check flow-views flow-clean

flow-place: $(FLOW_RESULTS)/3_3_place_gp.def $(FLOW_REPORTS)/3_3_place_gp.png

# ------------------------------------------------------------
# Run-time SRAM views
# ------------------------------------------------------------

# The kit's view sets a 0.04 ns slew limit on the inputs that no cell
# meets, which stops repair at the slow corner; the SDC bounds those
# pins instead. Its LEF has no antenna values, so each input pin gets a
# gate area for the router's antenna repair.
flow-views: $(FLOW_VIEWS)/$(SRAM_NAME)_TT_1p8V_25C.lib $(FLOW_VIEWS)/$(SRAM_NAME).lef

$(FLOW_VIEWS)/$(SRAM_NAME)_TT_1p8V_25C.lib: $(SRAM_REF)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed -E '/^\s*max_transition\s*:\s*0\.04\s*;/d' $< > $@

$(FLOW_VIEWS)/$(SRAM_NAME).lef: $(SRAM_REF)/lef/$(SRAM_NAME).lef
	mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# ------------------------------------------------------------
# Synthesis to global placement
# ------------------------------------------------------------

# The flow's do- steps check no dependencies of their own, so the whole
# run repeats exactly when one of these prerequisites changes.
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_SOURCES) \
        $(FLOW_VIEWS)/$(SRAM_NAME)_TT_1p8V_25C.lib $(FLOW_VIEWS)/$(SRAM_NAME).lef
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS) $(FLOW_OBJECTS)
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) $(FLOW_STEPS)
	$(FLOW_MAKE) vars

$(FLOW_RESULTS)/3_3_place_gp.def: $(FLOW_RESULTS)/3_3_place_gp.odb
	FLOW_DB=$< FLOW_DEF=$@ $(LAYPNR) -exit $(CURDIR)/flow/write_def.tcl

$(FLOW_REPORTS)/3_3_place_gp.png: $(FLOW_RESULTS)/3_3_place_gp.def $(FLOW_VIEWS)/$(SRAM_NAME).lef
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen \
	FLOW_LEFS="$(FLOW_LEFS)" FLOW_DEF=$< FLOW_IMAGE=$@ \
	$(OPENROAD) -no_init -exit $(CURDIR)/flow/picture.tcl

# ------------------------------------------------------------
# Detailed placement to GDS
# ------------------------------------------------------------

# Each stage starts from the database of the one before; a changed hook
# reruns its stage and those after it.
FLOW_CLOSURE  := $(CURDIR)/flow/closure.mk
PLACE_HOOKS   := $(addprefix $(CURDIR)/flow/, region_release.tcl tie_padding.tcl)
CTS_HOOKS     := $(addprefix $(CURDIR)/flow/, tie_padding.tcl clock_trunk.tcl clock_balance.tcl post_cts.tcl)
ROUTE_HOOKS   := $(addprefix $(CURDIR)/flow/, route_layers.tcl antenna_repair.tcl)

flow-cts:   $(FLOW_RESULTS)/4_cts.odb
flow-grt:   $(FLOW_RESULTS)/5_1_grt.odb
flow-route: $(FLOW_RESULTS)/5_route.odb
flow-final: $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.gds $(FLOW_REPORTS)/6_final.png

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_CLOSURE) $(PLACE_HOOKS)
	$(FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(CTS_HOOKS)
	$(FLOW_MAKE) do-4_1_cts do-4_cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(ROUTE_HOOKS)
	$(FLOW_MAKE) do-5_1_grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/5_route.odb
	$(FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(FLOW_MAKE) do-gds

$(FLOW_REPORTS)/6_final.png: $(FLOW_RESULTS)/6_final.def
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen \
	FLOW_LEFS="$(FLOW_LEFS)" FLOW_DEF=$< FLOW_IMAGE=$@ \
	$(OPENROAD) -no_init -exit $(CURDIR)/flow/routed_picture.tcl

# ------------------------------------------------------------
# Clock tree figures
# ------------------------------------------------------------

# One session a corner, each with only that corner's views loaded and
# extraction as sign-off takes it: maximum RC at the slow corner,
# nominal at the typical one, minimum at the fast one
CLOCK_INPUT         ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_CORNERS       ?= ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min
CLOCK_MAX_INSERTION ?= 3.5
CLOCK_MAX_SKEW      ?= 0.6
KIT_LIB             := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
KIT_RC              := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
SRAM_LIB             = $(FLOW_VIEWS)/$(SRAM_NAME)_TT_1p8V_25C.lib

flow-clock: $(CLOCK_INPUT) $(SRAM_LIB)
	@mkdir -p $(FLOW_REPORTS)
	@status=0; \
	for pair in $(CLOCK_CORNERS); do \
	    corner=$${pair%:*}; \
	    report=$(FLOW_REPORTS)/clock_$$corner.rpt; \
	    FLOW_DB=$(CLOCK_INPUT) FLOW_SDC=$(abspath $(FLOW_SDC)) FLOW_CORNER=$$corner \
	    FLOW_LIBS="$(KIT_LIB)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIB)" \
	    FLOW_RC_RULES=$(KIT_RC).$${pair#*:}.calibre FLOW_SPEF=$(FLOW_REPORTS)/clock_$$corner.spef \
	    CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) \
	    $(LAYPNR) -exit $(CURDIR)/flow/clock_report.tcl > $$report 2>&1 || status=1; \
	    sed -n '/^clock figures/,$$p' $$report; \
	done; \
	exit $$status

# Arrivals by trunk branch at ss, on the parasitics that flow-clock
# extracted there
flow-clock-branches: $(FLOW_REPORTS)/clock_ss_100C_1v60.rpt
	FLOW_DB=$(CLOCK_INPUT) FLOW_SDC=$(abspath $(FLOW_SDC)) FLOW_CORNER=ss_100C_1v60 \
	FLOW_LIBS="$(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)" \
	FLOW_SPEF=$(FLOW_REPORTS)/clock_ss_100C_1v60.spef \
	$(LAYPNR) -exit $(CURDIR)/flow/clock_branches.tcl > $(FLOW_REPORTS)/clock_branches_ss.rpt 2>&1 \
	    || { tail -n 20 $(FLOW_REPORTS)/clock_branches_ss.rpt; exit 1; }
	sed -n '/^clock branches/,$$p' $(FLOW_REPORTS)/clock_branches_ss.rpt

$(FLOW_REPORTS)/clock_ss_100C_1v60.rpt: $(CLOCK_INPUT)
	$(MAKE) --no-print-directory flow-clock CLOCK_CORNERS=ss_100C_1v60:max

# ------------------------------------------------------------
# Floorplan and scan check
# ------------------------------------------------------------

FLOW_CHECK_INPUT ?= $(FLOW_RESULTS)/3_3_place_gp.odb

flow-check: $(FLOW_CHECK_INPUT)
	FLOW_DB=$(FLOW_CHECK_INPUT) FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl FLOW_LEFS="$(FLOW_LEFS)" \
	$(LAYPNR) -exit $(CURDIR)/flow/check_floorplan.tcl

flow-clean:
	rm -rf $(FLOW_WORK)
