# ------------------------------------------------------------
# eqcheck.mk : equivalence of the netlists to the RTL
# ------------------------------------------------------------

EQCHECK          ?= eqcheck
EQCHECK_DIR      ?= build/eqcheck
EQCHECK_WALL_S   ?= 1800
EQCHECK_THREADS  ?= 8
EQCHECK_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

EQCHECK_SYNTH     = $(EQCHECK_DIR)/synth
EQCHECK_PLACE     = $(EQCHECK_DIR)/place
PLACE_DB          = $(FLOW_RESULTS)/3_3_place_gp.odb

CELL_LIB          = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
MEMORY_LIB        = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
PHYSICAL_CELLS    = sky130_fd_sc_hd__tapvpwrvgnd_1
SCAN_OUTPUT       = scan_out
SCAN_CONSTANTS    = {scan_en: 0, scan_mode: 0}

.PHONY: equivalence equivalence-synth

equivalence:       $(EQCHECK_PLACE)/verdict.txt
equivalence-synth: $(EQCHECK_SYNTH)/verdict.txt

# ------------------------------------------------------------
# Job file
# ------------------------------------------------------------

# Turn control_rule off, since both clocks count: glitches on clocks and
# clears and crossings between clk and reg_clk then go unchecked here,
# and are left to timing and sign-off.
# Arguments: job folder, extra lines
define eqcheck_job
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
	    "hints: ['in/stages']" \
	    "budget_wall_s: $(EQCHECK_WALL_S)" \
	    "threads: $(EQCHECK_THREADS)" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" \
	    $(2) > $(1)/job.yaml
endef

# ------------------------------------------------------------
# Reference from the RTL
# ------------------------------------------------------------

# Arguments: output file, extra options
define eqcheck_reference
	mkdir -p $(dir $(1))
	$(GATESYN) ref --top $(TOP) -G KCOLS=$(KCOLS) --lib $(CELL_LIB) --lib $(MEMORY_LIB) \
	    --findings $(1).findings $(2) -o $(1) $(EQCHECK_RTL) > $(1).log 2>&1 \
	    || { cat $(1).log; exit 1; }
endef

# Keep the memory macros as library cells, since the RTL has no model of
# them; the check compares them at their pins.
$(EQCHECK_SYNTH)/in/ref.v: $(EQCHECK_RTL) design.json $(SYNTH_DIR)/settings.txt
	$(call eqcheck_reference,$@,)

# Drop scan_out, which the stitched chains drive after placement
$(EQCHECK_PLACE)/in/ref.v: $(EQCHECK_RTL) design.json $(SYNTH_DIR)/settings.txt
	$(call eqcheck_reference,$@,--remove-port $(SCAN_OUTPUT))

# ------------------------------------------------------------
# Netlists
# ------------------------------------------------------------

# Copy netlist and stages one folder below the job, since the checker
# refuses inputs beside its job file and paths through a link.
$(EQCHECK_SYNTH)/in/net.v: $(SYNTH_NETLIST)
	mkdir -p $(@D)
	rm -rf $(@D)/stages
	cp -r $(SYNTH_DIR)/stages $(@D)/stages
	cp $< $@

# scan_out as an inner wire
SCAN_OUTPUT_EDIT = s/(\bmodule\s+$(TOP)\s*\([^;]*?)\s*,\s*$(SCAN_OUTPUT)\b/$$1/s; \
                   s/^(\s*)output(\s*\[\d+:\d+\])?\s+$(SCAN_OUTPUT)\s*;/$$1wire$$2 $(SCAN_OUTPUT);/m

# Placed netlist without power pins and taps
$(EQCHECK_PLACE)/in/net.v: $(PLACE_DB) $(SYNTH_NETLIST)
	mkdir -p $(@D)
	rm -rf $(@D)/stages
	cp -r $(SYNTH_DIR)/stages $(@D)/stages
	printf '%s\n' \
	    "read_db $(abspath $<)" \
	    "write_verilog -remove_cells {$(PHYSICAL_CELLS)} $(abspath $(EQCHECK_PLACE))/placed.v" \
	    > $(EQCHECK_PLACE)/write_netlist.tcl
	$(LAYPNR) -exit $(EQCHECK_PLACE)/write_netlist.tcl > $(EQCHECK_PLACE)/write_netlist.log 2>&1 \
	    || { cat $(EQCHECK_PLACE)/write_netlist.log; exit 1; }
	perl -0pe '$(SCAN_OUTPUT_EDIT)' $(EQCHECK_PLACE)/placed.v > $@

# ------------------------------------------------------------
# Runs
# ------------------------------------------------------------

# Pass on exit 0 alone, since 2 (no answer or a spent budget) proves nothing
# Arguments: job folder
define eqcheck_run
	@echo "equivalence: $(1), log in $(1)/eqcheck.log"
	@cd "$$(realpath $(1))" && start=$$(date +%s) \
	    && { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; } \
	    && grep -h 'Verdict:' run.log | sed 's/.*Verdict: //' | cut -c 1-400 \
	    && echo "exit $$status after $$(( $$(date +%s) - start )) s" | tee verdict.txt \
	    && test $$status -eq 0
endef

# Leave the scan inputs free and compare scan_out, since synthesis has
# no chains yet
$(EQCHECK_SYNTH)/verdict.txt: $(EQCHECK_SYNTH)/in/ref.v $(EQCHECK_SYNTH)/in/net.v tools/eqcheck.mk
	@$(call eqcheck_job,$(@D),)
	$(call eqcheck_run,$(@D))

# Hold scan off; the chains are left to the layout flow's scan check
$(EQCHECK_PLACE)/verdict.txt: $(EQCHECK_PLACE)/in/ref.v $(EQCHECK_PLACE)/in/net.v tools/eqcheck.mk
	@$(call eqcheck_job,$(@D),"constants: $(SCAN_CONSTANTS)")
	$(call eqcheck_run,$(@D))
