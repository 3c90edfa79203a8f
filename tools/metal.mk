# ------------------------------------------------------------
# metal.mk : metal revision 1 on gatesyn and laypnr
# ------------------------------------------------------------

M1_ECO        = eco/m1
M1_SYNTH_DIR  = $(M1_DIR)/synth
M1_NETLIST    = $(M1_SYNTH_DIR)/$(TOP).v
M1_SPARE_MIX  = inv_2 inv_4 buf_2 buf_4 nand2_2 nor2_2 a21oi_2 o21ai_2 xor2_2 mux2_2
M1_SLOW_LIB   = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib
M1_SCRIPTS   := $(addprefix $(CURDIR)/flow/, metal_change.tcl common.tcl route_layers.tcl tie_padding.tcl) \
                $(CURDIR)/tools/metal_route.tcl
M1_THREADS   ?= 8

# The FIFO's occupancy net and the two nets that feed its XNOR
M1_WATCH_NETS = _00701_ _00700_ _00693_

.PHONY: m1-synth m1-difference metal metal-a1 metal-b1 \
        signoff-a1-own signoff-a1-run signoff-b1-own signoff-b1-run

# ------------------------------------------------------------
# Patched RTL and the difference
# ------------------------------------------------------------

m1-synth: $(M1_NETLIST)

# The inner make names the patched files; its own rule then builds it
ifneq ($(SYNTH_DIR),$(M1_SYNTH_DIR))
$(eval $(call content_key,$(M1_DIR)/netlist.key,$(M1_SRC)/.applied $(M1_KEY) tools/synth.tcl $(SYNTH_SDC),SYNTH_SDC))

$(M1_NETLIST): $(M1_DIR)/netlist.key
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(M1_SYNTH_DIR) RTL_FILES="$$(ls $(M1_SRC)/rtl/*.v | sort | tr '\n' ' ')"
endif

# Only the spare mix may be used: every other cell of the library is
# passed to --dont-use
$(eval $(call content_key,$(M1_DIR)/difference.key,$(M1_ECO)/difference.v $(M1_SLOW_LIB),M1_SPARE_MIX GATESYN))

$(M1_DIR)/difference_net.v: $(M1_DIR)/difference.key
	@mkdir -p $(@D)
	dont_use=$$(grep -o 'cell *( *"sky130_fd_sc_hd__[a-z0-9_]*"' $(M1_SLOW_LIB) | sed 's/.*"\(.*\)"/\1/' \
	    | grep -v -x -E '$(subst $(space),|,$(addprefix sky130_fd_sc_hd__,$(M1_SPARE_MIX)))' \
	    | sed 's/^/--dont-use /'); \
	$(GATESYN) --top m1_difference --lib $(M1_SLOW_LIB) $$dont_use -o $@ $(M1_ECO)/difference.v > $(M1_DIR)/difference.log 2>&1 \
	    || { tail -n 20 $(M1_DIR)/difference.log; exit 1; }
	@grep -E 'FLOW-040' $(M1_DIR)/difference.log | cut -c 1-120

m1-difference: $(M1_DIR)/difference_net.v

space := $(subst ,, )

# ------------------------------------------------------------
# Metal revisions A1 and B1
# ------------------------------------------------------------

FLOW_RESULTS_ROOT = $(FLOW_WORK)/results/sky130hd/defect_detector
FLOW_REPORTS_ROOT = $(FLOW_WORK)/reports/sky130hd/defect_detector
FLOW_LOGS_ROOT    = $(FLOW_WORK)/logs/sky130hd/defect_detector

metal: metal-a1 metal-b1

# $(1): variant, $(2): routed database it starts from, $(3): its SDC,
# $(4): key of the database
define metal_rules
metal-$(1): $(FLOW_RESULTS_ROOT)/$(1)/6_final.def $(FLOW_RESULTS_ROOT)/$(1)/6_final.gds $(FLOW_REPORTS_ROOT)/$(1)/6_final.png

$(call content_key,$(FLOW_WORK)/keys/$(1)/6_1_fill.key,$(2) $(4) $(M1_ECO)/change.txt $(M1_SCRIPTS) $(3) \
    $(SRAM_LIB) $(FLOW_KEYS)/sram_lib.key,M1_THREADS M1_WATCH_NETS ECO_SLOW_LIBS ECO_FAST_LIBS LAYPNR)
$(call content_key,$(FLOW_WORK)/keys/$(1)/6_final.key,$(FLOW_RESULTS_ROOT)/$(1)/6_1_fill.odb \
    $(FLOW_WORK)/keys/$(1)/6_1_fill.key $(3),)
$(call content_key,$(FLOW_WORK)/keys/$(1)/6_final_gds.key,$(FLOW_RESULTS_ROOT)/$(1)/6_final.def \
    $(FLOW_WORK)/keys/$(1)/6_final.key,)
$(call content_key,$(FLOW_WORK)/keys/$(1)/6_final_png.key,$(FLOW_RESULTS_ROOT)/$(1)/6_final.def \
    $(FLOW_WORK)/keys/$(1)/6_final.key $(CURDIR)/flow/routed_picture.tcl $(CURDIR)/flow/mark_spares.py $(M1_ECO)/spares.tcl,\
    OPENROAD FLOW_LEFS PYTHON)

# METAL_FROM=2 or 3 in the environment restarts from a saved stage
$(FLOW_RESULTS_ROOT)/$(1)/6_1_fill.odb: $(FLOW_WORK)/keys/$(1)/6_1_fill.key
	mkdir -p $(FLOW_LOGS_ROOT)/$(1) $(FLOW_REPORTS_ROOT)/$(1) $$(@D)
	rm -f $$@ $(FLOW_RESULTS_ROOT)/$(1)/6_1_fill.sdc
	METAL_START=$(2) METAL_RESULTS=$(FLOW_RESULTS_ROOT)/$(1) METAL_REPORTS=$(FLOW_REPORTS_ROOT)/$(1) \
	METAL_SDC=$(abspath $(3)) METAL_CHANGE=$(CURDIR)/$(M1_ECO)/change.txt METAL_THREADS=$(M1_THREADS) \
	METAL_WATCH_NETS="$(M1_WATCH_NETS)" \
	METAL_ROUTE_HOOK=$(CURDIR)/tools/metal_route.tcl \
	METAL_SLOW_LIBS="$(ECO_SLOW_LIBS)" METAL_FAST_LIBS="$(ECO_FAST_LIBS)" \
	MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 \
	$(LAYPNR) -exit $(CURDIR)/flow/metal_change.tcl > $(FLOW_LOGS_ROOT)/$(1)/6_metal.log 2>&1 \
	    || { grep -E '^(metal:|stage [0-9]:)|ERROR|Error' $(FLOW_LOGS_ROOT)/$(1)/6_metal.log; exit 1; }
	@grep -E '^(metal:|stage [0-9]:|worst slack|watch:)' $(FLOW_LOGS_ROOT)/$(1)/6_metal.log | cut -c 1-200

$(FLOW_RESULTS_ROOT)/$(1)/6_final.odb: | $(FLOW_RESULTS_ROOT)/$(1)/6_final.def ;

$(FLOW_RESULTS_ROOT)/$(1)/6_final.def: $(FLOW_WORK)/keys/$(1)/6_final.key
	cp $(FLOW_RESULTS_ROOT)/$(1)/6_1_fill.sdc $(FLOW_RESULTS_ROOT)/$(1)/5_route.sdc
	$(FLOW_MAKE) FLOW_VARIANT=$(1) SDC_FILE=$(abspath $(3)) do-6_final.sdc do-6_report

$(FLOW_RESULTS_ROOT)/$(1)/6_final.gds: $(FLOW_WORK)/keys/$(1)/6_final_gds.key
	$(FLOW_MAKE) FLOW_VARIANT=$(1) SDC_FILE=$(abspath $(3)) do-gds

$(FLOW_REPORTS_ROOT)/$(1)/6_final.png: $(FLOW_WORK)/keys/$(1)/6_final_png.key
	mkdir -p $$(@D)
	QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(FLOW_LEFS)" FLOW_DEF=$(FLOW_RESULTS_ROOT)/$(1)/6_final.def FLOW_IMAGE=$$@ \
	$(OPENROAD) -no_init -exit $(CURDIR)/flow/routed_picture.tcl
	$(PYTHON) $(CURDIR)/flow/mark_spares.py $(FLOW_RESULTS_ROOT)/$(1)/6_final.def $$@ $$@ $(M1_ECO)/spares.tcl

$(eval $(call extract_rules,$(FLOW_REPORTS_ROOT)/$(1),$(FLOW_RESULTS_ROOT)/$(1)/6_final.def,$(FLOW_WORK)/keys/$(1)/6_final.key))
endef

$(eval $(call metal_rules,a1,$(FLOW_RESULTS)/6_final.odb,constraints/func.sdc,$(FLOW_KEYS)/6_final.key))
$(eval $(call metal_rules,b1,$(ECO_RESULTS)/6_final.odb,constraints/revb/func.sdc,$(ECO_KEYS)/6_final.key))

# ------------------------------------------------------------
# Own checks of a metal revision
# ------------------------------------------------------------

# $(1): variant, $(2): SDC, $(3): simulation folder
define metal_checks
	$(MAKE) --no-print-directory sim-scan SIM_DIR=$(3) SCAN_DB=$(FLOW_RESULTS_ROOT)/$(1)/6_final.odb \
	    SCAN_TB_DIR=$(M1_SRC)/tb SCAN_USED=$(FLOW_REPORTS_ROOT)/$(1)/metal_chain.txt
	$(MAKE) --no-print-directory sim-xcheck-netlist SIM_DIR=$(3) XCHECK_NETLIST=$(FLOW_RESULTS_ROOT)/$(1)/6_final.v
	$(MAKE) --no-print-directory flow-clock CLOCK_INPUT=$(FLOW_RESULTS_ROOT)/$(1)/6_final.odb \
	    CLOCK_SPEF_DIR=$(FLOW_REPORTS_ROOT)/$(1) CLOCK_REPORTS=$(FLOW_REPORTS_ROOT)/$(1) CLOCK_SDC=$(2)
	$(MAKE) --no-print-directory flow-spares SPARES_DB=$(FLOW_RESULTS_ROOT)/$(1)/6_final.odb SPARES_CHANGE=$(M1_ECO)/spares.tcl
	$(PYTHON) flow/metal_diff.py --liberty $(M1_SLOW_LIB) --old $(FLOW_RESULTS_ROOT)/$(4)/6_final.v --new $(BRIDGE_DIR)/m1/synth/$(TOP).v \
	    --patched $(FLOW_RESULTS_ROOT)/$(1)/6_final.v --const scan_en=0 --const scan_mode=0 \
	    --rename $$(awk '{print $$1 "=" $$2}' $(FLOW_REPORTS_ROOT)/$(1)/metal_chain.txt)
endef

signoff-a1-own: metal-a1 $(M1_NETLIST)
	$(call metal_checks,a1,constraints/func.sdc,build/sims-a1,base)

signoff-b1-own: metal-b1 $(M1_NETLIST)
	$(call metal_checks,b1,constraints/revb/func.sdc,build/sims-b1,revb)
	$(MAKE) --no-print-directory eco-budgets ECO_DB=$(FLOW_RESULTS_ROOT)/b1/6_final.odb ECO_REPORTS=$(FLOW_REPORTS_ROOT)/b1

signoff-a1-run: metal-a1 $(M1_NETLIST) m1-src
	signoff run signoff/defect_detector_a1.toml $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_a1

signoff-b1-run: metal-b1 $(M1_NETLIST) m1-src
	signoff run signoff/defect_detector_b1.toml $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_b1

# ------------------------------------------------------------
# Attempts on the occupancy tap
# ------------------------------------------------------------

# Each change list in eco/m1/attempts/ on revision A's routed database,
# at a pinned thread count: metal-attempt-NAME-global stops at global
# route and prints the slew limits that the estimate breaks;
# metal-attempt-NAME routes it in detail, extracts it at maximum RC and
# prints the load and slew of the occupancy net and of the two nets that
# feed its XNOR at ss
M1_ATTEMPTS        = $(basename $(notdir $(wildcard $(M1_ECO)/attempts/*.txt)))
M1_ATTEMPT_DIR     = $(CURDIR)/$(M1_DIR)/attempts
M1_ATTEMPT_THREADS = 4

.PHONY: metal-attempts metal-attempts-signoff $(addprefix metal-attempt-,$(M1_ATTEMPTS)) \
        $(addsuffix -global,$(addprefix metal-attempt-,$(M1_ATTEMPTS))) \
        $(addsuffix -signoff,$(addprefix metal-attempt-,$(M1_ATTEMPTS)))

metal-attempts: $(addprefix metal-attempt-,$(M1_ATTEMPTS))

# make -k metal-attempts-signoff: sign-off's checks on every attempt
metal-attempts-signoff: $(addsuffix -signoff,$(addprefix metal-attempt-,$(M1_ATTEMPTS)))

# $(1): attempt, $(2): first stage, $(3): last stage, $(4): log
define metal_attempt_stage
	mkdir -p $(M1_ATTEMPT_DIR)/$(1)
	METAL_START=$(FLOW_RESULTS)/6_final.odb METAL_RESULTS=$(M1_ATTEMPT_DIR)/$(1) METAL_REPORTS=$(M1_ATTEMPT_DIR)/$(1) \
	METAL_SDC=$(CURDIR)/constraints/func.sdc METAL_CHANGE=$(CURDIR)/$(M1_ECO)/attempts/$(1).txt \
	METAL_THREADS=$(M1_ATTEMPT_THREADS) METAL_WATCH_NETS="$(M1_WATCH_NETS)" METAL_ROUTE_HOOK=$(CURDIR)/tools/metal_route.tcl METAL_FROM=$(2) METAL_UNTIL=$(3) \
	METAL_SLOW_LIBS="$(ECO_SLOW_LIBS)" METAL_FAST_LIBS="$(ECO_FAST_LIBS)" \
	MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 \
	$(LAYPNR) -exit $(CURDIR)/flow/metal_change.tcl > $(M1_ATTEMPT_DIR)/$(1)/$(4) 2>&1 \
	    || { grep -E '^(metal:|stage [0-9]:)|ERROR|Error' $(M1_ATTEMPT_DIR)/$(1)/$(4); exit 1; }
endef

define metal_attempt_rules
$(call content_key,$(M1_ATTEMPT_DIR)/$(1)/6_metal_1_grt.key,$(FLOW_RESULTS)/6_final.odb $(FLOW_KEYS)/6_final.key \
    $(M1_ECO)/attempts/$(1).txt $(M1_SCRIPTS) $(SRAM_LIB) $(FLOW_KEYS)/sram_lib.key,\
    M1_ATTEMPT_THREADS M1_WATCH_NETS ECO_SLOW_LIBS ECO_FAST_LIBS LAYPNR)
$(call content_key,$(M1_ATTEMPT_DIR)/$(1)/6_final.key,$(M1_ATTEMPT_DIR)/$(1)/6_metal_1_grt.odb \
    $(M1_ATTEMPT_DIR)/$(1)/6_metal_1_grt.key $(CURDIR)/flow/write_def.tcl,)

$(M1_ATTEMPT_DIR)/$(1)/6_metal_1_grt.odb: $(M1_ATTEMPT_DIR)/$(1)/6_metal_1_grt.key
	$(call metal_attempt_stage,$(1),1,1,global.log)

metal-attempt-$(1)-global: $(M1_ATTEMPT_DIR)/$(1)/6_metal_1_grt.odb
	@grep -E '^metal: .* (spacing|kept)' $(M1_ATTEMPT_DIR)/$(1)/global.log; true
	@grep -E '^worst slack' $(M1_ATTEMPT_DIR)/$(1)/global.log
	@grep -E '^watch:' $(M1_ATTEMPT_DIR)/$(1)/global.log
	@grep -A 14 '^max slew' $(M1_ATTEMPT_DIR)/$(1)/global.log | grep -E 'VIOLATED' | head -n 8; true

$(M1_ATTEMPT_DIR)/$(1)/6_final.def: $(M1_ATTEMPT_DIR)/$(1)/6_final.key
	$(call metal_attempt_stage,$(1),2,3,routed.log)
	FLOW_DB=$(M1_ATTEMPT_DIR)/$(1)/6_1_fill.odb FLOW_DEF=$$@ $(LAYPNR) -exit $(CURDIR)/flow/write_def.tcl \
	    > $(M1_ATTEMPT_DIR)/$(1)/write_def.log 2>&1 || { tail -n 20 $(M1_ATTEMPT_DIR)/$(1)/write_def.log; exit 1; }

metal-attempt-$(1): metal-attempt-$(1)-global $(M1_ATTEMPT_DIR)/$(1)/rc_ss_100C_1v60.spef $(CURDIR)/flow/net_slew.tcl
	@SLEW_LEFS="$(FLOW_LEFS)" SLEW_LIBS="$(M1_SLOW_LIB) $(SRAM_LIB)" SLEW_DEF=$(M1_ATTEMPT_DIR)/$(1)/6_final.def \
	SLEW_SPEF=$(M1_ATTEMPT_DIR)/$(1)/rc_ss_100C_1v60.spef SLEW_SDC=constraints/func.sdc SLEW_NETS="$(M1_WATCH_NETS)" \
	$(OPENROAD) -no_init -exit $(CURDIR)/flow/net_slew.tcl > $(M1_ATTEMPT_DIR)/$(1)/slew.log 2>&1 \
	    || { tail -n 20 $(M1_ATTEMPT_DIR)/$(1)/slew.log; exit 1; }
	@grep -E '^Net |Wire capacitance|Total capacitance| slew ' $(M1_ATTEMPT_DIR)/$(1)/slew.log

$(eval $(call extract_rules,$(M1_ATTEMPT_DIR)/$(1),$(M1_ATTEMPT_DIR)/$(1)/6_final.def,$(M1_ATTEMPT_DIR)/$(1)/6_final.key))

# Sign-off's electrical and slack checks on the routed attempt, each with
# an output folder of its own
metal-attempt-$(1)-signoff: $(M1_ATTEMPT_DIR)/$(1)/6_final.def $(M1_NETLIST) m1-src
	signoff run $(A1_CONFIG) -D layout=$(M1_DIR)/attempts/$(1) --only electrical --out build/signoff/attempt_$(1)_electrical; \
	electrical=$$$$?; \
	signoff run $(A1_CONFIG) -D layout=$(M1_DIR)/attempts/$(1) --only slack --out build/signoff/attempt_$(1)_slack \
	    && exit $$$$electrical
endef

$(foreach attempt,$(M1_ATTEMPTS),$(eval $(call metal_attempt_rules,$(attempt))))

# Nets of revision A that carry the occupancy bit or its complement, over
# random register states; on A1 the repeaters' nets must show up
.PHONY: metal-equal-nets
metal-equal-nets: $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS_ROOT)/a1/6_final.def flow/equal_nets.py
	$(PYTHON) flow/equal_nets.py --liberty $(M1_SLOW_LIB) --netlist $(FLOW_RESULTS)/6_final.v $(M1_WATCH_NETS)
	$(PYTHON) flow/equal_nets.py --liberty $(M1_SLOW_LIB) --netlist $(FLOW_RESULTS_ROOT)/a1/6_final.v $(firstword $(M1_WATCH_NETS))
