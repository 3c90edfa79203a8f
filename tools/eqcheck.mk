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
EQCHECK_FINAL     = $(EQCHECK_DIR)/final
FINAL_DB          = $(FLOW_RESULTS)/6_final.odb

CELL_LIB          = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
MEMORY_LIB        = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
PHYSICAL_CELLS    = sky130_fd_sc_hd__tapvpwrvgnd_1
# Routed: fillers, decaps and antenna diodes too
ROUTED_CELLS      = $(PHYSICAL_CELLS) $(addprefix sky130_fd_sc_hd__, \
                    fill_1 fill_2 fill_4 fill_8 decap_3 decap_4 decap_6 decap_8 decap_12 diode_2)
SCAN_OUTPUT       = scan_out
SCAN_CONSTANTS    = {scan_en: 0, scan_mode: 0}

.PHONY: equivalence equivalence-synth equivalence-final

equivalence:       $(EQCHECK_PLACE)/verdict.txt
equivalence-synth: $(EQCHECK_SYNTH)/verdict.txt
equivalence-final: $(EQCHECK_FINAL)/verdict.txt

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
$(EQCHECK_PLACE)/in/ref.v $(EQCHECK_FINAL)/in/ref.v: $(EQCHECK_RTL) design.json $(SYNTH_DIR)/settings.txt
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

# A layout's netlist without power pins and physical cells
# Arguments: database, job folder, cells to leave out
define eqcheck_layout_netlist
	mkdir -p $(2)/in
	rm -rf $(2)/in/stages
	cp -r $(SYNTH_DIR)/stages $(2)/in/stages
	printf '%s\n' \
	    "read_db $(abspath $(1))" \
	    "write_verilog -remove_cells {$(3)} $(abspath $(2))/layout.v" \
	    > $(2)/write_netlist.tcl
	$(LAYPNR) -exit $(2)/write_netlist.tcl > $(2)/write_netlist.log 2>&1 \
	    || { cat $(2)/write_netlist.log; exit 1; }
	perl -0pe '$(SCAN_OUTPUT_EDIT)' $(2)/layout.v > $(2)/in/net.v
endef

$(EQCHECK_PLACE)/in/net.v: $(PLACE_DB) $(SYNTH_NETLIST)
	$(call eqcheck_layout_netlist,$<,$(EQCHECK_PLACE),$(PHYSICAL_CELLS))

$(EQCHECK_FINAL)/in/net.v: $(FINAL_DB) $(SYNTH_NETLIST)
	$(call eqcheck_layout_netlist,$<,$(EQCHECK_FINAL),$(ROUTED_CELLS))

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

# Hold scan off; the chains are left to the scan shift simulation
$(EQCHECK_PLACE)/verdict.txt: $(EQCHECK_PLACE)/in/ref.v $(EQCHECK_PLACE)/in/net.v tools/eqcheck.mk
	@$(call eqcheck_job,$(@D),"constants: $(SCAN_CONSTANTS)")
	$(call eqcheck_run,$(@D))

# Routed netlist, clock tree and repair buffers included, against the
# RTL; the tree copies clock gates whose registers spread far, and each
# copy is allowed to stand for its original
$(EQCHECK_FINAL)/verdict.txt: $(EQCHECK_FINAL)/in/ref.v $(EQCHECK_FINAL)/in/net.v tools/eqcheck.mk
	@$(call eqcheck_job,$(@D),"constants: $(SCAN_CONSTANTS)" "cloned_gates: allow")
	$(call eqcheck_run,$(@D))
