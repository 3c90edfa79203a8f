# ------------------------------------------------------------
# config.mk : layout flow settings for revision D
# ------------------------------------------------------------

export DESIGN_NAME                   = defect_detector
export DESIGN_NICKNAME               = defect_detector
export PLATFORM                      = sky130hd

REVD_SCRIPTS                        := $(abspath $(dir $(DESIGN_CONFIG)))
FLOW_SCRIPTS                        := $(abspath $(REVD_SCRIPTS)/..)
REVC_SCRIPTS                        := $(FLOW_SCRIPTS)/revc
PROJECT_ROOT                        := $(abspath $(FLOW_SCRIPTS)/..)
KIT_LIB                             := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_NAME                           := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_REF                            := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# ------------------------------------------------------------
# Netlist, constraints and views
# ------------------------------------------------------------

export SYNTH_NETLIST_FILES          ?= $(PROJECT_ROOT)/build/revd/synth/defect_detector.v
export SDC_FILE                     ?= $(PROJECT_ROOT)/constraints/revd/func.sdc

# Frees scan_en and scan_mode from case analysis in the SDC, so that
# shift paths get hold repair and the enable gets a buffer tree
export SCAN_CONTROLS_FREE            = 1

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

# Revision C's outline, memories, pins and event region: slot in the
# top level and the parts of the outline in um
export REVC_SLOT_UM                  = 4200 1500
export REVC_MAX_DIE_UM2              = 6000000
export REVC_COLUMN_UM                = 250.24
export REVC_GAP_UM                   = 100.28
export REVC_EAST_STRIP_UM            = 40.02
export REVC_SOUTH_STRIP_UM           = 39.66
export REVC_CHANNEL_UM               = 542.56
export REVC_NORTH_STRIP_UM           = 39.70

OUTLINE                             := $(shell tclsh $(REVC_SCRIPTS)/outline.tcl \
                                           $(SRAM_REF)/lef/$(SRAM_NAME).lef $(REVC_COLUMN_UM) $(REVC_GAP_UM) \
                                           $(REVC_EAST_STRIP_UM) $(REVC_SOUTH_STRIP_UM) $(REVC_CHANNEL_UM) \
                                           $(REVC_NORTH_STRIP_UM))
export DIE_AREA                      = $(wordlist 1,4,$(OUTLINE))
export CORE_AREA                     = $(wordlist 5,8,$(OUTLINE))

export MIN_ROUTING_LAYER             = met1
export MAX_ROUTING_LAYER             = met4

export POST_FLOORPLAN_TCL            = $(FLOW_SCRIPTS)/scan_insert.tcl
export IO_CONSTRAINTS                = $(REVC_SCRIPTS)/pins.tcl
export MACRO_PLACE_HALO              = 10 10
export MACRO_PLACEMENT_TCL           = $(REVC_SCRIPTS)/macros.tcl
export TAPCELL_TCL                   = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL                       = $(FLOW_SCRIPTS)/pdn.tcl

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------

export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(REVC_SCRIPTS)/event_region.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PLACE_DENSITY                 = 0.50
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1

# ------------------------------------------------------------
# Clock tree to GDS
# ------------------------------------------------------------

include $(FLOW_SCRIPTS)/closure.mk

# The trunk starts at the mouth of the clk pin's gap on the channel, so
# that one wire runs down the gap; its chains then run along the channel
# with a repeater every 2 mm, and groups of about 150 registers keep the
# trees below the taps two levels deep. A memory clock pin more than
# 300 um from its group's centre gets a chain of its own.
export CLOCK_ROOT                    = 1766.86 980.00
export CLOCK_REPEATER_SPAN           = 2000
export CLOCK_TAP_SINKS               = 150
export CLOCK_MEMORY_REACH            = 300

# Port 0 of the row-buffer and noise-state memories is gated: each gate
# stands beside its clock pin, and the memory's input registers hang
# below a matching gate on the same chain end
export CLOCK_MEMORY_GATES            = 1

# Spare clusters of the rectangle, with single buffers for the reach of
# a tap; registers stay where detailed placement put them
export SPARE_PLAN                    = $(REVC_SCRIPTS)/spare_plan.tcl
export POST_DETAIL_PLACE_TCL         =

# ------------------------------------------------------------
# Run
# ------------------------------------------------------------

export NUM_CORES                     = 8
