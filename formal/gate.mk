# ------------------------------------------------------------
# gate.mk : proof of mutant 9, row memory gate clock inverted
# ------------------------------------------------------------

# gate.sby names its inputs under these folders
GATE_WRAPPER ?= build/revd/src/rtl/sram_512x32.v
GATE_WORK    := build/revd/formal
GATE_LOG     := $(GATE_WORK)/gate.log

.PHONY: revd-mutant9-proof

# The wrapper copy takes the inverted clock at its port-0 gate. The proof
# must pass, and both controls and the reset witness must end in a
# counterexample.
revd-mutant9-proof: revd-src formal/gate.sby formal/gate_miter.sv formal/cells.v
	@mkdir -p $(GATE_WORK)
	sed -e 's/^module sram_512x32 /module sram_512x32_inverted /' \
	    -e 's/\.clk         (clk),/.clk         (~clk),/' \
	    $(GATE_WRAPPER) > $(GATE_WORK)/sram_512x32_inverted.v
	@grep -q '^module sram_512x32_inverted ' $(GATE_WORK)/sram_512x32_inverted.v \
	    && test "$$(grep -c '(~clk)' $(GATE_WORK)/sram_512x32_inverted.v)" = 1 \
	    || { echo "revd-mutant9-proof: the wrapper copy has no single inverted gate clock"; exit 1; }

	cd formal && sby -f -j 2 --prefix ../$(GATE_WORK)/gate gate.sby \
	    proof control_capture control_data witness_reset \
	    > ../$(GATE_LOG) 2>&1 || { tail -n 20 ../$(GATE_LOG); exit 1; }
	grep -E 'DONE|successful proof|failed assertion' $(GATE_LOG)

	grep -q 'gate_proof\] DONE (PASS'            $(GATE_LOG)
	grep -q 'gate_control_capture\] DONE (FAIL'  $(GATE_LOG)
	grep -q 'gate_control_data\] DONE (FAIL'     $(GATE_LOG)
	grep -q 'gate_witness_reset\] DONE (FAIL'    $(GATE_LOG)
