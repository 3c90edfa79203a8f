# ------------------------------------------------------------
# models.mk : timing models against the timer
# ------------------------------------------------------------

MODEL_CHECK_CORNERS = ss_100C_1v60 ff_n40C_1v95

.PHONY: views-models

# One plain sta session for each revision and corner, with the view
# netlist, SPEF and model SDC beside the model; log in
# models_CORNER.log. MODEL_CHECK_LIB replaces the model, to try the
# check itself.
define model_check
.PHONY: views-models-$(1)-$(2)
views-models: views-models-$(1)-$(2)
views-models-$(1)-$(2): $(call view_files,$(1)) flow/check_models.tcl
	@MODEL_REVISION=$(1) MODEL_CORNER=$(2) VIEW_LIBS="$(call view_libs,$(2))" \
	VIEW_NETLIST=$(VIEW_WORK)/$(1)/defect_detector.v VIEW_SPEF=$(VIEW_WORK)/$(1)/defect_detector_$(2).spef \
	VIEW_SDC=$(VIEW_WORK)/$(1)/model_$(2).sdc \
	MODEL_LIB=$(or $(MODEL_CHECK_LIB),$(VIEW_WORK)/$(1)/defect_detector_$(2).lib) \
	$(STA) -no_init -exit flow/check_models.tcl > $(VIEW_WORK)/$(1)/models_$(2).log 2>&1; \
	status=$$$$?; \
	grep '^models-check' $(VIEW_WORK)/$(1)/models_$(2).log; \
	grep -q '^models-check .* arcs, ' $(VIEW_WORK)/$(1)/models_$(2).log \
	    || { echo "models-check $(1) $(2): no verdict, exit $$$$status"; exit 1; }; \
	exit $$$$status
endef

$(foreach revision,$(VIEW_REVISIONS),$(foreach corner,$(MODEL_CHECK_CORNERS),\
    $(eval $(call model_check,$(revision),$(corner)))))

# ------------------------------------------------------------
# Probe of the late clock-to-output tables
# ------------------------------------------------------------

# In the model writer's session: a model without derates and the
# timer's late and early arrivals at a few outputs (flow/models_probe.tcl);
# the open timer's own model (flow/models_open.tcl); then the values of
# the three models and the timer side by side (flow/models_compare.py).
PROBE_REVISION ?= revA
PROBE_CORNER   ?= ss_100C_1v60
PROBE_PORTS    ?= evt_valid evt_data[26] scan_out[4] reg_ack
PROBE_DIR       = $(VIEW_WORK)/$(PROBE_REVISION)

.PHONY: views-models-probe
views-models-probe: $(call view_files,$(PROBE_REVISION)) flow/models_probe.tcl flow/models_open.tcl flow/models_compare.py
	FLOW_DB=$(call view_results,$(PROBE_REVISION))/6_final.odb VIEW_LIBS="$(call view_libs,$(PROBE_CORNER))" \
	VIEW_SDC=$(PROBE_DIR)/model_$(PROBE_CORNER).sdc VIEW_SPEF=$(PROBE_DIR)/defect_detector_$(PROBE_CORNER).spef \
	PROBE_PORTS="$(PROBE_PORTS)" PROBE_MODEL=$(PROBE_DIR)/probe_$(PROBE_CORNER).lib \
	$(LAYPNR) -exit flow/models_probe.tcl > $(PROBE_DIR)/probe_$(PROBE_CORNER).log 2>&1 \
	    || { tail -n 20 $(PROBE_DIR)/probe_$(PROBE_CORNER).log; exit 1; }
	VIEW_LIBS="$(call view_libs,$(PROBE_CORNER))" VIEW_NETLIST=$(PROBE_DIR)/defect_detector.v \
	VIEW_SPEF=$(PROBE_DIR)/defect_detector_$(PROBE_CORNER).spef VIEW_SDC=$(PROBE_DIR)/model_$(PROBE_CORNER).sdc \
	PROBE_MODEL=$(PROBE_DIR)/open_$(PROBE_CORNER).lib \
	$(STA) -no_init -exit flow/models_open.tcl > $(PROBE_DIR)/open_$(PROBE_CORNER).log 2>&1 \
	    || { tail -n 20 $(PROBE_DIR)/open_$(PROBE_CORNER).log; exit 1; }
	$(PYTHON_EXE) flow/models_compare.py $(PROBE_DIR)/defect_detector_$(PROBE_CORNER).lib \
	    $(PROBE_DIR)/probe_$(PROBE_CORNER).lib $(PROBE_DIR)/open_$(PROBE_CORNER).lib \
	    $(PROBE_DIR)/probe_$(PROBE_CORNER).log $(PROBE_PORTS)

# ------------------------------------------------------------
# Models from the model SDC with one constraint left out
# ------------------------------------------------------------

# The model of one revision and corner written again with the model SDC
# as it is, and with one kind of constraint or the SPEF left out at a
# time (flow/models_variant.tcl); then each model's late less early
# clock-to-output at the first table point (flow/models_offsets.py).
VARIANT_REVISION ?= 100mhz
VARIANT_CORNER   ?= ss_100C_1v60
VARIANT_DIR       = $(VIEW_WORK)/$(VARIANT_REVISION)/variants
VARIANT_NAMES     = as_written no_uncertainty no_exceptions no_max_transition no_case_analysis \
                    no_load ideal_clocks no_spef ideal_clocks_no_spef
variant_drop.as_written        =
variant_drop.no_uncertainty    = ^set_clock_uncertainty
variant_drop.no_exceptions     = ^set_max_delay|^set_false_path
variant_drop.no_max_transition = ^set_max_transition
variant_drop.no_case_analysis  = ^set_case_analysis
variant_drop.no_load           = ^set_load
variant_drop.ideal_clocks      = ^set_propagated_clock
variant_drop.no_spef           =
variant_drop.ideal_clocks_no_spef = ^set_propagated_clock
variant_spef = $(if $(filter %no_spef,$(1)),,$(VIEW_WORK)/$(VARIANT_REVISION)/defect_detector_$(VARIANT_CORNER).spef)

.PHONY: views-models-variants
views-models-variants: $(foreach name,$(VARIANT_NAMES),$(VARIANT_DIR)/$(name).lib) flow/models_offsets.py
	$(PYTHON_EXE) flow/models_offsets.py view=$(VIEW_WORK)/$(VARIANT_REVISION)/defect_detector_$(VARIANT_CORNER).lib \
	    $(foreach name,$(VARIANT_NAMES),$(name)=$(VARIANT_DIR)/$(name).lib) > $(VARIANT_DIR)/offsets.log; \
	status=$$?; cat $(VARIANT_DIR)/offsets.log; exit $$status

$(VARIANT_DIR)/%.lib: $(call view_files,$(VARIANT_REVISION)) flow/models_variant.tcl
	@mkdir -p $(@D)
	$(if $(variant_drop.$*),grep -Ev '$(variant_drop.$*)',cat) $(VIEW_WORK)/$(VARIANT_REVISION)/model_$(VARIANT_CORNER).sdc > $(@D)/$*.sdc
	@dropped=$$(( $$(wc -l < $(VIEW_WORK)/$(VARIANT_REVISION)/model_$(VARIANT_CORNER).sdc) - $$(wc -l < $(@D)/$*.sdc) )); \
	echo "$*: $$dropped lines of the model SDC left out"; \
	if [ -n "$(variant_drop.$*)" ] && [ $$dropped -eq 0 ]; then echo "$*: nothing left out"; exit 1; fi
	FLOW_DB=$(call view_results,$(VARIANT_REVISION))/6_final.odb VIEW_LIBS="$(call view_libs,$(VARIANT_CORNER))" \
	VIEW_SDC=$(@D)/$*.sdc VIEW_SPEF=$(call variant_spef,$*) VIEW_MODEL=$@ \
	$(LAYPNR) -exit flow/models_variant.tcl > $(@D)/$*.log 2>&1 \
	    || { tail -n 20 $(@D)/$*.log; exit 1; }
