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
FINAL_SYNTH       = $(EQCHECK_DIR)/final-synth

CELL_LIB          = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
MEMORY_LIB        = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
PHYSICAL_CELLS    = sky130_fd_sc_hd__tapvpwrvgnd_1
# Routed: fillers, decaps and antenna diodes too
ROUTED_CELLS      = $(PHYSICAL_CELLS) $(addprefix sky130_fd_sc_hd__, \
                    fill_1 fill_2 fill_4 fill_8 decap_3 decap_4 decap_6 decap_8 decap_12 diode_2)
SCAN_OUTPUT       = scan_out
SCAN_CONSTANTS    = {scan_en: 0, scan_mode: 0}

.PHONY: equivalence equivalence-synth equivalence-final equivalence-final-synth

equivalence:             $(EQCHECK_PLACE)/verdict.txt
equivalence-synth:       $(EQCHECK_SYNTH)/verdict.txt
equivalence-final:       $(EQCHECK_FINAL)/verdict.txt
equivalence-final-synth: $(FINAL_SYNTH)/verdict.txt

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
# RTL. This gives no answer (exit 2): in mode replace the checker pairs
# no copy of a clock gate, and cloned_gates acts on paired registers
# alone, which the 20 registers that synthesis drops rule out.
$(EQCHECK_FINAL)/verdict.txt: $(EQCHECK_FINAL)/in/ref.v $(EQCHECK_FINAL)/in/net.v tools/eqcheck.mk
	@$(call eqcheck_job,$(@D),"constants: $(SCAN_CONSTANTS)" "cloned_gates: allow")
	$(call eqcheck_run,$(@D))

# ------------------------------------------------------------
# Routed netlist against the synthesized one
# ------------------------------------------------------------

# Stands in for equivalence-final: Yosys builds a miter of the two
# netlists with the cells' Liberty functions, and yosys-abc's dprove
# proves its output 0 from the all-zero state on; equivalence-synth ties
# the synthesized netlist to the RTL.
YOSYS             ?= yosys
YOSYS_ABC         ?= yosys-abc
FINAL_SYNTH_GATE  ?= $(EQCHECK_FINAL)/in/net.v
MEMORY_CELL        = sky130_sram_2kbyte_1rw1r_32x512_8

# Each macro pin becomes a top port of its own name in both netlists, so
# that the miter drives their outputs alike and compares their inputs
MACRO_PORTS_EDIT = \
    my %width = (din0 => 32, dout0 => 32, dout1 => 32, addr0 => 9, addr1 => 9, wmask0 => 4); \
    my (@names, @ports, @wires); \
    s{^\s*$(MEMORY_CELL)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;}{ \
        my ($$instance, $$pins) = ($$1, $$2); \
        (my $$base = $$instance) =~ s/^\\//; $$base =~ s/\W/_/g; \
        while ($$pins =~ /\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$$)/sg) { \
            my ($$pin, $$net) = ($$1, $$2); \
            next if $$net eq ""; \
            my $$port = "macro_$${base}_$$pin"; \
            my $$range = $$width{$$pin} ? "[" . ($$width{$$pin} - 1) . ":0] " : ""; \
            push @names, $$port; \
            if ($$pin =~ /^dout/) { \
                push @ports, "input $$range$$port;"; push @wires, "assign $$net = $$port;"; \
            } else { \
                push @ports, "output $$range$$port;"; push @wires, "assign $$port = $$net;"; \
            } \
        } \
        ""; \
    }msge; \
    s/^(module\s+\w+\s*\()/$$1 . join(", ", @names) . ", "/me; \
    s/^(module\s+\w+\s*\([^;]*;)/$$1 . "\n" . join("\n", @ports)/mse; \
    s/^(\s*endmodule)/join("\n", @wires) . "\n$$1"/me;

# Yosys reads no function from the Liberty clock gates; this model
# follows the statetable of sdlclkp, a latch open while CLK is low
define final_synth_files
	mkdir -p $(1)
	perl -0pe '$(MACRO_PORTS_EDIT)' $(SYNTH_NETLIST) > $(1)/gold.v
	perl -0pe '$(MACRO_PORTS_EDIT)' $(FINAL_SYNTH_GATE) > $(1)/gate.v
	test $$(grep -c '^input \[31:0\] macro_' $(1)/gold.v) -eq 20
	test $$(grep -c '^input \[31:0\] macro_' $(1)/gate.v) -eq 20
	printf '%s\n' \
	    "module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);" \
	    "  reg enable;" \
	    "  always @* if (!CLK) enable = GATE | SCE;" \
	    "  assign GCLK = CLK & enable;" \
	    "endmodule" > $(1)/clock_gate.v
endef

# Scan inputs tied before flatten, since a tie after it loses the
# cells' pins. No cell may stay a box, and no net undriven.
define final_synth_script
	printf '%s\n' \
	    "read_verilog clock_gate.v" \
	    "read_liberty -ignore_redef -ignore_miss_func -ignore_miss_dir -setattr liberty_cell $(CELL_LIB)" \
	    "read_verilog gold.v" \
	    "rename $(TOP) gold" \
	    "read_verilog gate.v" \
	    "rename $(TOP) gate" \
	    "hierarchy -check" \
	    "proc" \
	    "delete -port gold/scan_en gold/scan_mode gold/$(SCAN_OUTPUT) gate/scan_en gate/scan_mode" \
	    "cd gold" \
	    "connect -set scan_en 1'b0" \
	    "connect -set scan_mode 1'b0" \
	    "cd gate" \
	    "connect -set scan_en 1'b0" \
	    "connect -set scan_mode 1'b0" \
	    "cd" \
	    "flatten" \
	    "select -assert-none gold/t:sky130_* gate/t:sky130_*" \
	    "delete A:liberty_cell" \
	    "delete sky130_fd_sc_hd__sdlclkp_4" \
	    "opt_clean" \
	    "check -assert" \
	    "stat" \
	    "miter -equiv -flatten gold gate miter" \
	    "hierarchy -top miter" \
	    "clk2fflogic" \
	    "setundef -init -zero" \
	    "check -assert" \
	    "techmap" \
	    "opt -fast" \
	    "dffunmap" \
	    "aigmap" \
	    "opt_clean" \
	    "stat" \
	    "write_aiger -zinit miter.aig" > $(1)/miter.ys
endef

# Pass on the line of equivalence alone; a counterexample, an undecided
# end or the wall limit fails. dsec is no use here: given no second file
# it compares the miter with itself, and passed a netlist with an
# inverted output.
$(FINAL_SYNTH)/verdict.txt: $(SYNTH_NETLIST) $(FINAL_SYNTH_GATE) tools/eqcheck.mk
	$(call final_synth_files,$(@D))
	@$(call final_synth_script,$(@D))
	@echo "equivalence: $(@D), logs in $(@D)/miter.log and $(@D)/dprove.log"
	@cd $(@D) && start=$$(date +%s) \
	    && { $(YOSYS) -q -l miter.log miter.ys > yosys.log 2>&1 \
	         || { tail -n 20 yosys.log; exit 1; }; } \
	    && { timeout $(EQCHECK_WALL_S) $(YOSYS_ABC) -c "read_aiger miter.aig; print_stats; dprove" \
	         > dprove.log 2>&1; status=$$?; } \
	    && grep -h -E 'i/o =|Networks are|Output .* asserted' dprove.log | sed 's/\x1b\[[0-9;]*m//g' \
	    && echo "dprove exit $$status after $$(( $$(date +%s) - start )) s" | tee verdict.txt \
	    && test $$status -eq 0 && grep -q '^Networks are equivalent\.' dprove.log
