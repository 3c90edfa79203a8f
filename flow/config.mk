# ------------------------------------------------------------
# config.mk : layout flow settings for defect_detector
# ------------------------------------------------------------

export DESIGN_NAME                   = defect_detector
export DESIGN_NICKNAME               = defect_detector
export PLATFORM                      = sky130hd

FLOW_SCRIPTS                        := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT                        := $(abspath $(FLOW_SCRIPTS)/..)
KIT_LIB                             := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_NAME                           := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_REF                            := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# ------------------------------------------------------------
# Netlist, constraints and views
# ------------------------------------------------------------

export SYNTH_NETLIST_FILES          ?= $(PROJECT_ROOT)/build/synth/defect_detector.v
export SDC_FILE                     ?= $(PROJECT_ROOT)/constraints/func.sdc

# Frees scan_en and scan_mode from case analysis in the SDC, so that
# shift paths get hold repair and the enable gets a buffer tree
export SCAN_CONTROLS_FREE            = 1

# Port paths are closed at revision B's input and output budgets, which
# are tighter than revision A's, so that its ECO only moves pins
export PORT_BUDGETS_REVB             = 1

# Run-time copies of the SRAM views: no 0.04 ns input slew limit in the
# Liberty, antenna gate area on the LEF's input pins
export VIEWS_DIR                    ?= $(WORK_HOME)/views
export ADDITIONAL_LEFS               = $(VIEWS_DIR)/$(SRAM_NAME).lef
export ADDITIONAL_GDS                = $(SRAM_REF)/gds/$(SRAM_NAME).gds
export SRAM_LIB                      = $(VIEWS_DIR)/$(SRAM_NAME)_TT_1p8V_25C.lib

export CORNERS                       = slow fast
export SLOW_LIB_FILES                = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
export FAST_LIB_FILES                = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)
export LIB_FILES                     = $(SLOW_LIB_FILES)

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------

# Synthesized standard-cell area in um2, from which the L is sized
export CELL_AREA_UM2                 = 308781

OUTLINE                             := $(shell tclsh $(FLOW_SCRIPTS)/outline.tcl \
                                           $(CELL_AREA_UM2) $(SRAM_REF)/lef/$(SRAM_NAME).lef 10)
export DIE_AREA                      = $(wordlist 1,12,$(OUTLINE))
export CORE_AREA                     = $(wordlist 13,24,$(OUTLINE))

export MIN_ROUTING_LAYER             = met1
export MAX_ROUTING_LAYER             = met4

export POST_FLOORPLAN_TCL            = $(FLOW_SCRIPTS)/scan_insert.tcl
export IO_CONSTRAINTS                = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACE_HALO              = 10 10
export MACRO_PLACEMENT_TCL           = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL                   = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL                       = $(FLOW_SCRIPTS)/pdn.tcl

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------

export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_SCRIPTS)/event_region.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_SCRIPTS)/notch_clear.tcl
export PLACE_DENSITY                 = 0.50
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1

# ------------------------------------------------------------
# Clock tree to GDS
# ------------------------------------------------------------

include $(FLOW_SCRIPTS)/closure.mk

# ------------------------------------------------------------
# Run
# ------------------------------------------------------------

export NUM_CORES                     = 8
