# ------------------------------------------------------------
# flow.mk : layout flow on laypnr through global placement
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
    outline.tcl common.tcl macros.tcl tapcell.tcl pdn.tcl pins.tcl scan_insert.tcl scan_stitch.tcl notch_clear.tcl)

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

.PHONY: flow-place flow-check flow-views flow-clean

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
# Floorplan and scan check
# ------------------------------------------------------------

FLOW_CHECK_INPUT ?= $(FLOW_RESULTS)/3_3_place_gp.odb

flow-check: $(FLOW_CHECK_INPUT)
	FLOW_DB=$(FLOW_CHECK_INPUT) FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl FLOW_LEFS="$(FLOW_LEFS)" \
	$(LAYPNR) -exit $(CURDIR)/flow/check_floorplan.tcl

flow-clean:
	rm -rf $(FLOW_WORK)
