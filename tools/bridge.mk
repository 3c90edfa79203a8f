# ------------------------------------------------------------
# bridge.mk : the register bridge mend's netlists on gatesyn
# ------------------------------------------------------------

# Each level's mended RTL (make bridge-src) synthesized with the level's
# own synthesis settings into $(BRIDGE_DIR)/LEVEL/synth: sign-off's equiv
# compares the routed netlist, which carries the mend as a metal-only
# change, with it. The routed databases themselves still come from the
# levels' own netlists of the RTL before the mend.
BRIDGE_RTL_NAMES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

bridge_rtl = RTL_FILES="$(addprefix $(BRIDGE_DIR)/$(1)/,$(BRIDGE_RTL_NAMES))" SYNTH_DIR=$(BRIDGE_DIR)/$(2)/synth

.PHONY: bridge-synth bridge-a bridge-100mhz bridge-m1 bridge-revc bridge-revd

bridge-a: $(BRIDGE_DIR)/a/design.json
	$(MAKE) --no-print-directory synth $(call bridge_rtl,a,a)

bridge-100mhz: $(BRIDGE_DIR)/100mhz/design.json
	$(GRADE_MAKE) synth $(call bridge_rtl,a,100mhz)

bridge-m1: $(BRIDGE_DIR)/m1/design.json
	$(MAKE) --no-print-directory synth $(call bridge_rtl,m1,m1)

bridge-revc: $(BRIDGE_DIR)/revc/design.json
	$(REVC_MAKE) synth $(call bridge_rtl,m1,revc)

bridge-revd: $(BRIDGE_DIR)/revd/design.json
	$(REVD_MAKE) synth $(call bridge_rtl,revd,revd)

bridge-synth: bridge-a bridge-100mhz bridge-m1 bridge-revc bridge-revd

# Every sign-off run reads its level's mended design file and netlist,
# and the metal revisions' logic difference takes that netlist as the new one
bench function early signoff-run signoff-revb-run: bridge-a
m1-bench m1-function signoff-a1-own signoff-a1-run signoff-b1-own signoff-b1-run: bridge-m1
grade-bench grade-function grade-early signoff-100mhz-run revb100-early signoff-revb-100mhz-run: bridge-100mhz
revc-bench revc-function revc-early signoff-revc-run: bridge-revc
revd-bench revd-function revd-early signoff-revd-run: bridge-revd
$(foreach attempt,$(M1_ATTEMPTS),metal-attempt-$(attempt)-signoff): bridge-m1
