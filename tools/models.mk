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
