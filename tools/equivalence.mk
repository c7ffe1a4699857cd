# Equivalence of the placed netlist with the RTL

EQUIVALENCE_BUDGET_S ?= 1200
export SRAM_MASTERS EQUIVALENCE_BUDGET_S

.PHONY: equivalence eqcheck
equivalence: $(BUILD)/place.v $(SYNTH_DIR)/synth.v
	tools/equivalence.sh $(BUILD)/place.v
eqcheck: equivalence
