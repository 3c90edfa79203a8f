# ------------------------------------------------------------
# formal.mk : sequential proofs of the surviving mutants
# ------------------------------------------------------------

# fifo.sby names its inputs under this folder
FORMAL_DIR      := build/formal
PYTHON          ?= python3
FORMAL_PDR_S    ?= 900

.PHONY: mutant-variants mutant-proofs mutant-controls mutant-witnesses

# Mutated copies of rtl/ under the build folder
mutant-variants:
	$(PYTHON) formal/mutants.py --rtl rtl --out $(FORMAL_DIR)/rtl

# Fails unless every proof ends proved; rows without a proof count as open
mutant-proofs: mutant-variants
	$(PYTHON) formal/run_proofs.py --dir $(FORMAL_DIR) --pdr-seconds $(FORMAL_PDR_S)

# Controls: harmful changes that must each end in a counterexample
mutant-controls: mutant-variants
	$(PYTHON) formal/run_proofs.py --dir $(FORMAL_DIR) --controls --pdr-seconds $(FORMAL_PDR_S)

# Witnesses: runs in which a surviving mutant must differ from the original
mutant-witnesses: mutant-variants
	$(PYTHON) formal/run_proofs.py --dir $(FORMAL_DIR) --witnesses --pdr-seconds $(FORMAL_PDR_S)
