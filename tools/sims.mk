# ------------------------------------------------------------
# sims.mk : scan shift and reset simulations in poppy
# ------------------------------------------------------------

POPPY          ?= poppy
SIM_DIR        ?= build/sims
SIM_SEED       ?= 1
SIM_THREADS    ?= 4

CELL_MODELS     = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL_REF  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(SRAM_NAME).v
SRAM_MODEL      = $(SIM_DIR)/$(SRAM_NAME).v
SIM_RTL        := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Cells without logic, left out of the written netlist
SIM_PHYSICAL_CELLS = $(addprefix sky130_fd_sc_hd__, \
    tapvpwrvgnd_1 fill_1 fill_2 fill_4 fill_8 decap_3 decap_4 decap_6 decap_8 decap_12)

# Any layout with stitched chains; the routed one can be given here
SCAN_DB        ?= $(FLOW_RESULTS)/3_3_place_gp.odb
SCAN_DIR        = $(SIM_DIR)/scan
SCAN_NETLIST    = $(SCAN_DIR)/$(TOP).v
SCAN_CHAINS     = $(SCAN_DIR)/chains.hex
SCAN_TB_DIR    ?= tb
SCAN_USED      ?=

XCHECK_NETLIST ?= $(SYNTH_NETLIST)
XCHECK_DIR      = $(SIM_DIR)/xcheck

.PHONY: sim-scan sim-xcheck sim-xcheck-rtl sim-xcheck-netlist

sim-scan:           $(SCAN_DIR)/verdict.txt
sim-xcheck:         sim-xcheck-rtl sim-xcheck-netlist
sim-xcheck-rtl:     $(XCHECK_DIR)/rtl/verdict.txt
sim-xcheck-netlist: $(XCHECK_DIR)/netlist/verdict.txt

# ------------------------------------------------------------
# Models
# ------------------------------------------------------------

# The kit's memory model prints every access; turn that off
$(SRAM_MODEL): $(SRAM_MODEL_REF)
	mkdir -p $(@D)
	sed -E 's/(parameter VERBOSE = )1/\10/' $< > $@

# Cells by their functional models, without timing
define sim_options
	printf '%s\n' \
	    "--timescale 1ns/1ps" \
	    "-DFUNCTIONAL" \
	    "-DUNIT_DELAY=" \
	    "-nospecify" \
	    $(2) \
	    "$(abspath $(SRAM_MODEL))" \
	    "$(CELL_MODELS)/primitives.v" \
	    "-v $(CELL_MODELS)/sky130_fd_sc_hd.v" \
	    > $(1)
endef

# Run from the repository root, since the benches read cases from there.
# Pass on exit 0 alone; the verdict and the bench's summary follow.
# Arguments: run folder, top, extra arguments
define sim_run
	@echo "simulation: $(2), log in $(1)/run.log"
	@start=$$(date +%s); \
	    { $(POPPY) sim -f $(1)/files.f --top $(2) --seed $(SIM_SEED) \
	        --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(3) \
	        > $(1)/run.log 2>&1; status=$$?; }; \
	    grep -E '^(chain|$(2)|[0-9.]+ ns:)' $(1)/run.log; \
	    echo "exit $$status after $$(( $$(date +%s) - start )) s" | tee $(1)/verdict.txt; \
	    test $$status -eq 0
endef

# ------------------------------------------------------------
# Scan shift on the stitched netlist
# ------------------------------------------------------------

$(SCAN_NETLIST): $(SCAN_DB)
	mkdir -p $(@D)
	printf '%s\n' \
	    "read_db $(abspath $<)" \
	    "write_verilog -remove_cells {$(SIM_PHYSICAL_CELLS)} $(abspath $@)" \
	    > $(SCAN_DIR)/write_netlist.tcl
	$(LAYPNR) -exit $(SCAN_DIR)/write_netlist.tcl > $(SCAN_DIR)/write_netlist.log 2>&1 \
	    || { cat $(SCAN_DIR)/write_netlist.log; exit 1; }

$(SCAN_CHAINS): $(SCAN_NETLIST) $(SCAN_TB_DIR)/scan_chains.py FORCE
	python3 $(SCAN_TB_DIR)/scan_chains.py --top $(TOP) $(if $(SCAN_USED),--used $(SCAN_USED)) -o $@ $<

$(SCAN_DIR)/verdict.txt: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SRAM_MODEL) $(SCAN_TB_DIR)/scan_shift_tb.sv FORCE
	@$(call sim_options,$(SCAN_DIR)/files.f,"$(SCAN_TB_DIR)/scan_shift_tb.sv" "$(SCAN_NETLIST)")
	$(call sim_run,$(SCAN_DIR),scan_shift_tb,+chains=$(SCAN_CHAINS))

# ------------------------------------------------------------
# Reset from X on the RTL and a netlist
# ------------------------------------------------------------

$(XCHECK_DIR)/rtl/verdict.txt: $(SIM_RTL) $(SRAM_MODEL) tb/reset_xcheck_tb.sv FORCE
	@mkdir -p $(@D)
	@$(call sim_options,$(@D)/files.f,"tb/reset_xcheck_tb.sv" $(SIM_RTL))
	$(call sim_run,$(@D),reset_xcheck_tb,)

$(XCHECK_DIR)/netlist/verdict.txt: $(XCHECK_NETLIST) $(SRAM_MODEL) tb/reset_xcheck_tb.sv FORCE
	@mkdir -p $(@D)
	@$(call sim_options,$(@D)/files.f,"tb/reset_xcheck_tb.sv" "$(XCHECK_NETLIST)")
	$(call sim_run,$(@D),reset_xcheck_tb,)
