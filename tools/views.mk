# ------------------------------------------------------------
# views.mk : hand-off views from the routed database
# ------------------------------------------------------------

VIEW_DIR      ?= build/views
ROUTED_DB     ?= $(FLOW_RESULTS)/6_final.odb
ROUTED_GDS    ?= $(FLOW_RESULTS)/6_final.gds
VIEW_KIT_LIB   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
VIEW_RC        = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
VIEW_SRAM_LIB  = $(FLOW_VIEWS)/$(SRAM_NAME)_TT_1p8V_25C.lib
VIEW_CORNERS   = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# RC rules of each corner: slow with maximum, fast with minimum
rc_of = $(if $(findstring ss_,$(1)),max,$(if $(findstring ff_,$(1)),min,nom))

.PHONY: views
views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/defect_detector_$(corner).lib) \
       $(VIEW_DIR)/defect_detector.gds $(VIEW_DIR)/func.sdc $(VIEW_DIR)/shift.sdc

# Each corner in a session of its own
$(VIEW_DIR)/defect_detector_%.lib: $(ROUTED_DB) flow/write_views.tcl $(VIEW_SRAM_LIB)
	mkdir -p $(VIEW_DIR)
	VIEW_CORNER=$* VIEW_FIRST_CORNER=$(firstword $(VIEW_CORNERS)) VIEW_DIR=$(VIEW_DIR) \
	FLOW_DB=$(ROUTED_DB) VIEW_SDC=constraints/func.sdc \
	VIEW_LIBS="$(VIEW_KIT_LIB)/sky130_fd_sc_hd__$*.lib $(VIEW_SRAM_LIB)" \
	VIEW_RC_RULES=$(VIEW_RC).$(call rc_of,$*).calibre \
	$(LAYPNR) -exit flow/write_views.tcl > $(VIEW_DIR)/views_$*.log 2>&1 \
	    || { tail -n 20 $(VIEW_DIR)/views_$*.log; exit 1; }

$(VIEW_DIR)/defect_detector.gds: $(ROUTED_GDS)
	mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(VIEW_DIR)
	cp $< $@
