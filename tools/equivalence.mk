# Equivalence of the placed netlist with the RTL

EQUIVALENCE_BUDGET_S ?= 1200
export SRAM_MASTERS EQUIVALENCE_BUDGET_S

.PHONY: equivalence eqcheck
equivalence: $(BUILD)/place.v $(SYNTH_DIR)/synth.v
	tools/equivalence.sh $(BUILD)/place.v
eqcheck: equivalence

# Equivalence of the synthesized netlist with the RTL of an earlier commit, for RTL changes whose registers still
# pair up with that commit's
REFERENCE_COMMIT ?= 6db4016
REFERENCE_DIR := $(BUILD)/reference_$(REFERENCE_COMMIT)
REFERENCE_RTL = $(shell git ls-tree --name-only $(REFERENCE_COMMIT) rtl/ | grep "\.sv$$")
.PHONY: equivalence-reference
equivalence-reference: $(SYNTH_DIR)/synth.v
	rm -rf $(REFERENCE_DIR) && mkdir -p $(REFERENCE_DIR)
	git archive $(REFERENCE_COMMIT) rtl | tar -x -C $(REFERENCE_DIR)
	mkdir -p $(REFERENCE_DIR)/netlist && cp $(SYNTH_DIR)/synth.v $(REFERENCE_DIR)/netlist/synth.v
	RTL_FILES="$(addprefix $(REFERENCE_DIR)/,rtl/styrax_pkg.sv $(filter-out rtl/styrax_pkg.sv,$(REFERENCE_RTL)))" \
	  tools/equivalence.sh $(REFERENCE_DIR)/netlist/synth.v
