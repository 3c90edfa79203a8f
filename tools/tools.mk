# ------------------------------------------------------------
# tools.mk : synthesis variables and rules
# ------------------------------------------------------------

include tools/keys.mk

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------

TOP       ?= defect_detector
KCOLS     ?= 7
RTL_FILES ?= $(sort $(wildcard rtl/*.v))

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

GATESYN       ?= gatesyn
SYNTH_SDC     ?= constraints/func.sdc
CLOCK_GATING  ?= 0
SYNTH_DIR     ?= build/synth
SYNTH_NETLIST  = $(SYNTH_DIR)/$(TOP).v
SYNTH_LOG      = $(SYNTH_DIR)/synth.log
SYNTH_KEY      = $(SYNTH_DIR)/synth.key

# Cells that count as buffers or ties in the logic cell count
BUFFER_CELLS = __(buf|clkbuf|dlygate4sd[0-9]|clkdlybuf4s[0-9]+|conb)_

.PHONY: synth synth-counts
synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/counts.txt
synth-counts: $(SYNTH_DIR)/counts.txt
	@cat $<

# The stamp changes only with the settings, so a new value resynthesizes
SYNTH_SETTINGS = KCOLS=$(KCOLS) CLOCK_GATING=$(CLOCK_GATING)

$(SYNTH_DIR)/settings.txt: FORCE
	+@mkdir -p $(@D)
	+@echo "$(SYNTH_SETTINGS)" | cmp -s - $@ || echo "$(SYNTH_SETTINGS)" > $@

$(eval $(call content_key,$(SYNTH_KEY),$(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl $(SYNTH_DIR)/settings.txt,\
    TOP KCOLS CLOCK_GATING RTL_FILES SYNTH_SDC GATESYN))

$(SYNTH_NETLIST): $(SYNTH_KEY)
	@echo "synthesis: $(TOP), $(SYNTH_SETTINGS), log in $(SYNTH_LOG)"
	@$(GATESYN) tools/synth.tcl $(TOP) $(KCOLS) $(SYNTH_SDC) $(SYNTH_DIR) $(CLOCK_GATING) $(RTL_FILES) \
	    > $(SYNTH_LOG) 2>&1 || { tail -n 20 $(SYNTH_LOG); exit 1; }
	@grep -E 'FLOW-04[0-2]' $(SYNTH_LOG) | cut -c 1-200

$(eval $(call content_key,$(SYNTH_DIR)/counts.key,$(SYNTH_NETLIST) $(SYNTH_KEY),KCOLS BUFFER_CELLS))

$(SYNTH_DIR)/counts.txt: $(SYNTH_DIR)/counts.key
	@awk -v kcols=$(KCOLS) -v pattern='$(BUFFER_CELLS)' ' \
	    $$3 ~ /^sky130/ { \
	        cells += $$1; area += $$2; \
	        if ($$3 !~ pattern) { logic += $$1; logic_area += $$2 } \
	        if ($$3 ~ /sram/) { memory_area += $$2 } \
	    } \
	    END { \
	        printf "%-24s %d\n",   "kcols", kcols; \
	        printf "%-24s %d\n",   "cells", cells; \
	        printf "%-24s %d\n",   "logic_cells", logic; \
	        printf "%-24s %.1f\n", "area_um2", area; \
	        printf "%-24s %.1f\n", "cell_area_um2", area - memory_area; \
	        printf "%-24s %.1f\n", "logic_cell_area_um2", logic_area - memory_area; \
	    }' $(SYNTH_DIR)/cells.txt > $@

.PHONY: FORCE
FORCE:

.DELETE_ON_ERROR:

# ------------------------------------------------------------
# Layout flow
# ------------------------------------------------------------

ifeq ($(filter tools/flow.mk,$(MAKEFILE_LIST)),)
-include tools/flow.mk
endif

# ------------------------------------------------------------
# Revision B
# ------------------------------------------------------------

-include tools/eco.mk

# ------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------

-include tools/eqcheck.mk

# ------------------------------------------------------------
# Simulation
# ------------------------------------------------------------

-include tools/sims.mk

# ------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------

-include tools/views.mk
-include tools/models.mk

# ------------------------------------------------------------
# Metal revision 1
# ------------------------------------------------------------

-include tools/metal.mk

# ------------------------------------------------------------
# 100 MHz grade
# ------------------------------------------------------------

-include tools/grade.mk

# ------------------------------------------------------------
# Revision C
# ------------------------------------------------------------

-include tools/revc.mk

# Revision D, power recovery on revision C
-include tools/revd.mk
