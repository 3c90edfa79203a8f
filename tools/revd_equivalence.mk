# ------------------------------------------------------------
# revd_equivalence.mk : revision D's RTL against revision C's
# ------------------------------------------------------------

REVD_RTL_EQ          = build/revd/eqcheck_rtl
REVD_RTL_FAULT       = build/revd/eqcheck_rtl_fault
REVD_RTL_COMPARE     = tools/revd_rtl_compare.py

# Each of the two jobs stops within 14 minutes, so that a run keeps
# within half an hour
REVD_RTL_WALL_S     ?= 780
REVD_RTL_TIMEOUT_S  ?= 840
REVD_RTL_DIFFERENCES = 64

.PHONY: revd-rtl-equivalence revd-rtl-equivalence-fault

# ------------------------------------------------------------
# Job file
# ------------------------------------------------------------

# Arguments: job folder, extra lines
define revd_rtl_job
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(TOP)'" \
	    "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: ['$(CELL_LIB)', '$(MEMORY_LIB)']" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk', 'reg_clk']" \
	    "control_rule: off" \
	    "constants: $(SCAN_CONSTANTS)" \
	    "max_reported_differences: $(REVD_RTL_DIFFERENCES)" \
	    "budget_wall_s: $(REVD_RTL_WALL_S)" \
	    "threads: $(EQCHECK_THREADS)" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" \
	    $(2) > $(1)/job.yaml
endef

# ------------------------------------------------------------
# Both jobs
# ------------------------------------------------------------

# The exit status goes to exit.txt and is judged by the classifier with
# the report, since the first job is expected to end in exit 1
# Arguments: job folder
define revd_rtl_run
	@cd "$$(realpath $(1))" && rm -f report.json eqcheck.log run.log exit.txt \
	    && start=$$(date +%s) \
	    && { timeout $(REVD_RTL_TIMEOUT_S) $(EQCHECK) --config job.yaml > run.log 2>&1; echo $$? > exit.txt; } \
	    && echo "equivalence: $(1), exit $$(cat exit.txt) after $$(( $$(date +%s) - start )) s" \
	    && { grep -h 'Verdict:' run.log | sed 's/.*Verdict: //' | cut -c 1-300 || true; }
endef

# Revision C's patched RTL is the golden, as a reference of gatesyn.
# The candidate is gatesyn's netlist of revision D's RTL, since the
# checker refuses a candidate of word-level cells with parameters.
# It has no key that leaves out a compare point either, so a second job
# runs on copies of both with the clock pins of the eight single-port
# memories left open; the first job names the points that differ, and
# the second has to pass with 16 compare points fewer.
#
# The stages of synthesis guide the first job's pairing of registers,
# without which it reports two register inputs of u_resampler as
# differing and 3507 points as undecided. The second job goes without:
# the stages keep the pins that it opens, so the checker drops them.
# Arguments: work folder, folder of the candidate's rtl/
define revd_rtl_jobs
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(1)/synth SYNTH_SDC=$(REVD_SDC_DIR)/func.sdc \
	    RTL_FILES="$(addprefix $(2)/,$(REVD_RTL_NAMES))"
	$(call eqcheck_reference,$(1)/reference/ref.v,)
	rm -rf $(1)/whole $(1)/rest
	mkdir -p $(1)/whole/in $(1)/rest/in
	cp $(1)/reference/ref.v $(1)/reference/ref.v.boxes $(1)/whole/in/
	cp $(1)/synth/$(TOP).v $(1)/whole/in/net.v
	cp -r $(1)/synth/stages $(1)/whole/in/stages
	cp $(1)/reference/ref.v.boxes $(1)/rest/in/
	$(PYTHON) $(REVD_RTL_COMPARE) cut $(1)/whole/in/ref.v $(1)/rest/in/ref.v
	$(PYTHON) $(REVD_RTL_COMPARE) cut $(1)/whole/in/net.v $(1)/rest/in/net.v
	@$(call revd_rtl_job,$(1)/whole,"hints: ['in/stages']")
	@$(call revd_rtl_job,$(1)/rest,)
	$(call revd_rtl_run,$(1)/whole)
	$(call revd_rtl_run,$(1)/rest)
endef

revd-rtl-equivalence revd-rtl-equivalence-fault: EQCHECK_RTL = $(addprefix $(M1_SRC)/,$(REVD_RTL_NAMES))

revd-rtl-equivalence: revd-src m1-src
	$(call revd_rtl_jobs,$(REVD_RTL_EQ),$(REVD_SRC))
	@$(PYTHON) $(REVD_RTL_COMPARE) check --whole $(REVD_RTL_EQ)/whole --rest $(REVD_RTL_EQ)/rest \
	    --limit $(REVD_RTL_DIFFERENCES) > $(REVD_RTL_EQ)/verdict.txt; status=$$?; cat $(REVD_RTL_EQ)/verdict.txt; exit $$status

# ------------------------------------------------------------
# Failure on a faulty copy
# ------------------------------------------------------------

# Revision D's RTL with bit 0 of the row memories' read address
# inverted: the classifier has to fail and name an address pin
revd-rtl-equivalence-fault: revd-src m1-src
	rm -rf $(REVD_RTL_FAULT)/src
	mkdir -p $(REVD_RTL_FAULT)/src
	cp -r $(REVD_SRC)/rtl $(REVD_RTL_FAULT)/src/
	sed -i "s/= pix_col\[10:2\] + 9'd1;/= (pix_col[10:2] + 9'd1) ^ 9'd1;/" $(REVD_RTL_FAULT)/src/rtl/row_window.v
	@cmp -s $(REVD_SRC)/rtl/row_window.v $(REVD_RTL_FAULT)/src/rtl/row_window.v \
	    && { echo "revd-rtl-equivalence-fault: the faulty copy equals the RTL"; exit 1; } || true
	$(call revd_rtl_jobs,$(REVD_RTL_FAULT),$(REVD_RTL_FAULT)/src)
	@if $(PYTHON) $(REVD_RTL_COMPARE) check --whole $(REVD_RTL_FAULT)/whole --rest $(REVD_RTL_FAULT)/rest \
	    --limit $(REVD_RTL_DIFFERENCES) > $(REVD_RTL_FAULT)/verdict.txt; then \
	    cat $(REVD_RTL_FAULT)/verdict.txt; \
	    echo "revd-rtl-equivalence-fault: the classifier passed a faulty copy"; exit 1; fi
	@cat $(REVD_RTL_FAULT)/verdict.txt
	@grep -q -E '^FAIL rest: differs at u_row[0-5]\.u_macro\.addr0' $(REVD_RTL_FAULT)/verdict.txt
