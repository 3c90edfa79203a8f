# ------------------------------------------------------------
# views.mk : hand-off views of every revision
# ------------------------------------------------------------

VIEW_WORK          ?= build/views
VIEW_REVISIONS     ?= revA revB revA1 revB1 100mhz revb_100mhz revc revd
VIEW_CORNERS        = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES          = func shift
VIEW_CHECK_CORNERS  = ss_100C_1v60 ff_n40C_1v95
VIEW_KIT_LIB        = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
VIEW_SRAM_LIB       = $(FLOW_VIEWS)/$(SRAM_NAME)_TT_1p8V_25C.lib
STA                ?= $(shell command -v sta)
PYTHON_EXE         ?= python3

# Flow variant and SDC folder of each revision
view_variant.revA   = base
view_variant.revB   = revb
view_variant.revA1  = a1
view_variant.revB1  = b1
view_variant.100mhz = base
view_variant.revb_100mhz = revb
view_variant.revc   = base
view_variant.revd   = base
view_sdc_dir.revA   = constraints
view_sdc_dir.revB   = constraints/revb
view_sdc_dir.revA1  = constraints
view_sdc_dir.revB1  = constraints/revb
view_sdc_dir.100mhz = constraints/100mhz
view_sdc_dir.revb_100mhz = constraints/revb_100mhz
view_sdc_dir.revc   = constraints/revc
view_sdc_dir.revd   = constraints/revd

# A revision's database is its variant's 6_final.*, and its SPEF the
# extraction rule's rc_CORNER.spef in the variant's reports. The roots
# are spelled out here, since tools/metal.mk names them after this file
# is read.
VIEW_FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/defect_detector
VIEW_FLOW_REPORTS = $(FLOW_WORK)/reports/sky130hd/defect_detector

# The grade and revision B at 100 MHz have a flow work folder of their
# own (tools/grade.mk)
view_work.100mhz    = $(CURDIR)/build/grade/flow
view_work.revb_100mhz = $(CURDIR)/build/grade/flow

# Revisions C and D too (tools/revc.mk, tools/revd.mk)
view_work.revc      = $(CURDIR)/build/revc/flow
view_work.revd      = $(CURDIR)/build/revd/flow

view_variant  = $(or $(view_variant.$(1)),$(error views: no flow variant for revision $(1)))
view_results  = $(if $(view_work.$(1)),$(view_work.$(1))/results/sky130hd/defect_detector,$(VIEW_FLOW_RESULTS))/$(call view_variant,$(1))
view_database = $(addprefix $(call view_results,$(1))/6_final.,odb def gds)
view_sdc      = $(view_sdc_dir.$(1))/$(2).sdc
view_libs     = $(VIEW_KIT_LIB)/sky130_fd_sc_hd__$(1).lib $(VIEW_SRAM_LIB)
view_spef_dir = $(if $(view_work.$(1)),$(view_work.$(1))/reports/sky130hd/defect_detector,$(VIEW_FLOW_REPORTS))/$(call view_variant,$(1))
view_keys     = $(VIEW_WORK)/keys/$(1)

# Keys of a revision's routed database. Those of a level with a work
# folder of its own are written by that level's make, and are read here
# only when present.
view_flow_keys     = $(addprefix $(or $(view_work.$(1)),$(FLOW_WORK))/keys/$(call view_variant,$(1))/,6_final.key 6_final_gds.key)
view_database_keys = $(if $(view_work.$(1)),$(wildcard $(call view_flow_keys,$(1))),$(call view_flow_keys,$(1)))

# Views of one revision, in $(VIEW_WORK)/REVISION
view_files = $(addprefix $(VIEW_WORK)/$(1)/, defect_detector.gds defect_detector.lef defect_detector.v \
    $(foreach corner,$(VIEW_CORNERS),defect_detector_$(corner).lib defect_detector_$(corner).spef) \
    $(addsuffix .sdc,$(VIEW_MODES)))

.PHONY: views views-check $(addprefix views-,$(VIEW_REVISIONS))
views: $(addprefix views-,$(VIEW_REVISIONS))

# ------------------------------------------------------------
# Rules of one revision
# ------------------------------------------------------------

define view_rules
views-$(1): $(call view_files,$(1))

# Keys: the routed database once, and each view's own inputs
$(call content_key,$(call view_keys,$(1))/database.key,$(call view_database,$(1)) $(call view_database_keys,$(1)),)

$(foreach corner,$(VIEW_CORNERS),
$(call content_key,$(call view_keys,$(1))/spef_$(corner).key,\
    $(call view_spef_dir,$(1))/rc_$(corner).spef $(call view_spef_dir,$(1))/rc_$(corner).key,)
$(call content_key,$(call view_keys,$(1))/lib_$(corner).key,\
    $(VIEW_WORK)/$(1)/defect_detector_$(corner).spef $(call view_keys,$(1))/spef_$(corner).key \
    $(VIEW_WORK)/$(1)/func.sdc $(call view_keys,$(1))/sdc_func.key $(call view_keys,$(1))/database.key \
    flow/write_views.tcl $(VIEW_SRAM_LIB),LAYPNR))

$(foreach mode,$(VIEW_MODES),
$(call content_key,$(call view_keys,$(1))/sdc_$(mode).key,$(call view_sdc,$(1),$(mode)) \
    $(call view_keys,$(1))/database.key flow/handoff_sdc.tcl flow/common.tcl \
    $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/$(1)/defect_detector_$(corner).spef $(call view_keys,$(1))/spef_$(corner).key) \
    $(VIEW_SRAM_LIB) $(FLOW_VIEWS)/$(SRAM_NAME).lef,OPENROAD FLOW_LEFS VIEW_CORNERS))

$(call content_key,$(call view_keys,$(1))/abstract.key,$(call view_keys,$(1))/database.key \
    flow/write_abstract.tcl flow/common.tcl $(VIEW_SRAM_LIB),LAYPNR VIEW_CORNERS)
$(call content_key,$(call view_keys,$(1))/gds.key,$(call view_keys,$(1))/database.key flow/gds_pins.py,PYTHON_EXE)

# Parasitics, one session a corner, extracted as sign-off extracts them
# (flow/extract_rc.tcl, the rule in tools/flow.mk)
$(VIEW_WORK)/$(1)/defect_detector_%.spef: $(call view_keys,$(1))/spef_%.key
	@mkdir -p $$(@D)
	cp $(call view_spef_dir,$(1))/rc_$$*.spef $$@

# Make would delete the extracted files of A1 and B1 as intermediate,
# which no other rule names; the clock figures read them too.
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(call view_spef_dir,$(1))/rc_$(corner).spef)

# Hand-off SDC of each mode, read with every corner as sign-off reads it
$(VIEW_WORK)/$(1)/%.sdc: $(call view_keys,$(1))/sdc_%.key
	VIEW_REVISION=$(1) VIEW_SDC_IN=$(call view_sdc,$(1),$$*) VIEW_SDC_OUT=$$@ VIEW_DEF=$(call view_results,$(1))/6_final.def \
	VIEW_LEFS="$(FLOW_LEFS)" VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_MACRO_LIBS=$(VIEW_SRAM_LIB) \
	VIEW_CELL_LIBS="$(foreach corner,$(VIEW_CORNERS),$(VIEW_KIT_LIB)/sky130_fd_sc_hd__$(corner).lib)" \
	VIEW_SPEFS="$(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/$(1)/defect_detector_$(corner).spef)" \
	$(OPENROAD) -no_init -exit flow/handoff_sdc.tcl > $$(@D)/sdc_$$*.log 2>&1 \
	    || { tail -n 20 $$(@D)/sdc_$$*.log; exit 1; }

# Timing model, one session a corner, from the functional hand-off SDC
$(VIEW_WORK)/$(1)/defect_detector_%.lib: $(call view_keys,$(1))/lib_%.key
	FLOW_DB=$(call view_results,$(1))/6_final.odb VIEW_CORNER=$$* VIEW_MODEL=$$@ \
	VIEW_SPEF=$(VIEW_WORK)/$(1)/defect_detector_$$*.spef VIEW_SDC=$(VIEW_WORK)/$(1)/func.sdc VIEW_LIBS="$$(call view_libs,$$*)" \
	$(LAYPNR) -exit flow/write_views.tcl > $$(@D)/model_$$*.log 2>&1 \
	    || { tail -n 20 $$(@D)/model_$$*.log; exit 1; }

# Abstract and netlist
$(VIEW_WORK)/$(1)/defect_detector.lef $(VIEW_WORK)/$(1)/defect_detector.v &: $(call view_keys,$(1))/abstract.key
	@mkdir -p $$(@D)
	FLOW_DB=$(call view_results,$(1))/6_final.odb VIEW_LIBS="$(call view_libs,$(firstword $(VIEW_CORNERS)))" \
	VIEW_LEF=$(VIEW_WORK)/$(1)/defect_detector.lef VIEW_NETLIST=$(VIEW_WORK)/$(1)/defect_detector.v \
	$(LAYPNR) -exit flow/write_abstract.tcl > $$(@D)/abstract.log 2>&1 \
	    || { tail -n 20 $$(@D)/abstract.log; exit 1; }
	@grep -E '^(abstract|netlist):' $$(@D)/abstract.log

# Layout with its pin shapes drawn
$(VIEW_WORK)/$(1)/defect_detector.gds: $(call view_keys,$(1))/gds.key
	@mkdir -p $$(@D)
	$(PYTHON_EXE) flow/gds_pins.py $(call view_results,$(1))/6_final.gds $$@
endef

$(foreach revision,$(VIEW_REVISIONS),$(eval $(call view_rules,$(revision))))

# ------------------------------------------------------------
# Hand-off SDC in the integrator's timer
# ------------------------------------------------------------

# One plain sta session for each revision, mode and slow or fast corner,
# with the view netlist, SPEF and SDC; log in check_MODE_CORNER.log.
# VIEW_CHECK_SDC replaces the hand-off SDC, to try the check itself.
define view_check
.PHONY: views-check-$(1)-$(2)-$(3)
views-check: views-check-$(1)-$(2)-$(3)
views-check-$(1)-$(2)-$(3): $(call view_files,$(1)) flow/check_views.tcl
	@VIEW_REVISION=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_LIBS="$(call view_libs,$(3))" \
	VIEW_NETLIST=$(VIEW_WORK)/$(1)/defect_detector.v VIEW_SPEF=$(VIEW_WORK)/$(1)/defect_detector_$(3).spef \
	VIEW_SDC=$(or $(VIEW_CHECK_SDC),$(VIEW_WORK)/$(1)/$(2).sdc) \
	$(STA) -no_init -exit flow/check_views.tcl > $(VIEW_WORK)/$(1)/check_$(2)_$(3).log 2>&1; \
	status=$$$$?; \
	grep '^views-check' $(VIEW_WORK)/$(1)/check_$(2)_$(3).log \
	    || { echo "views-check $(1) $(2) $(3): no verdict, exit $$$$status"; exit 1; }; \
	exit $$$$status
endef

$(foreach revision,$(VIEW_REVISIONS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CHECK_CORNERS),\
    $(eval $(call view_check,$(revision),$(mode),$(corner))))))
