# Metal-only ECO on the signed layout

# A patch folder holds patch.sv, the new logic as one module, and bindings.txt, which joins its ports to the
# signed netlist; patch.sdc may time the patch for its synthesis, and an rtl.patch changes a copy of the RTL,
# which is then the reference for the result. Its testbench, tests/eco_NAME_sim.sh with tb/eco_NAME_tb.sv, runs on
# an RTL folder or a netlist.
# ECO_START is the build folder of the signed layout, whose eco.odb the stage starts from and never writes.
ECO_PATCH ?= eco/drill
ECO_NAME := $(notdir $(ECO_PATCH))
ECO_BUILD ?= build/eco_$(ECO_NAME)
ECO_START ?= $(BUILD)
ECO_START_DB := $(ECO_START)/eco.odb
ECO_REACH ?= 200
ECO_TOP = $(shell sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(ECO_PATCH)/patch.sv | head -1)

# The stage's own copies of the SRAM views, which its layout scripts and its sign-off read from its build folder
ECO_MACRO_DIR := $(ECO_BUILD)/macros
ECO_MACRO_LEFS := $(foreach m,$(SRAM_MASTERS),$(ECO_MACRO_DIR)/$(m).lef)
ECO_MACRO_LIBS := $(foreach m,$(SRAM_MASTERS),$(ECO_MACRO_DIR)/$(m)_TT_1p8V_25C.lib)
ECO_ENV = BUILD=$(ECO_BUILD) MACRO_LEFS="$(ECO_MACRO_LEFS)" MACRO_LIBS="$(ECO_MACRO_LIBS)"

.PHONY: metal-eco eco-equivalence eco-sim eco-drill-sim test-eco-sim eco-clock-report eco-signoff test-metal-eco

$(ECO_MACRO_DIR)/done: $(ECO_START)/macros/done
	mkdir -p $(ECO_MACRO_DIR)
	cp $(ECO_START)/macros/*.lef $(ECO_START)/macros/*.lib $(ECO_MACRO_DIR)/
	touch $@

# Connectivity and spare cells of the start
$(ECO_BUILD)/start.dump: $(ECO_START_DB) flow/eco_dump.tcl $(ECO_MACRO_DIR)/done
	ECO_START_DB=$(ECO_START_DB) ECO_DUMP=$@ $(ECO_ENV) $(LAYOUT_RUN) $(ECO_BUILD)/eco_dump.log flow/eco_dump.tcl

# Patch onto the masters of the start's spare cells, the tie cell aside
$(ECO_BUILD)/patch/patch.v: $(ECO_PATCH)/patch.sv $(wildcard $(ECO_PATCH)/patch.sdc) $(ECO_BUILD)/start.dump \
  tools/eco_synth.tcl
	ECO_SPARE_CELLS="$$(awk -F '\t' '$$1 == "cell" && $$2 ~ /^spare_g/ && $$3 !~ /conb/ { print $$3 }' \
	  $(ECO_BUILD)/start.dump | sort -u | tr '\n' ' ')" ECO_PATCH_TOP=$(ECO_TOP) ECO_PATCH_RTL=$< \
	  ECO_PATCH_SDC=$(wildcard $(ECO_PATCH)/patch.sdc) ECO_PATCH_NETLIST=$@ $(ECO_SYNTH_RUN) 2>&1 | \
	  tee $(ECO_BUILD)/patch_synth.log
	@test -s $@

# Edit list and mapping table
$(ECO_BUILD)/edits.tsv: $(ECO_BUILD)/patch/patch.v $(ECO_PATCH)/bindings.txt $(wildcard $(ECO_PATCH)/patch.sdc) \
  $(ECO_BUILD)/start.dump flow/eco_map.py
	python3 flow/eco_map.py $(ECO_BUILD)/start.dump $< $(ECO_PATCH)/bindings.txt --reach $(ECO_REACH) \
	  --prefix eco_$(ECO_NAME) --sdc "$(wildcard $(ECO_PATCH)/patch.sdc)" --edits $@.tmp \
	  --table $(ECO_BUILD)/spares.tsv | tee $(ECO_BUILD)/eco_map.log
	mv $@.tmp $@

# Patched layout, reconnected and rerouted, then the shift mode's timing of the start and of the result
$(ECO_BUILD)/metal_eco.odb: $(ECO_BUILD)/edits.tsv $(ECO_START_DB) $(COMMON_SCRIPTS) constraints/shift.sdc \
  flow/metal_eco.tcl flow/metal_eco_shift.tcl
	ECO_START_DB=$(ECO_START_DB) ECO_EDITS=$< ECO_TABLE=$(ECO_BUILD)/spares.tsv ECO_TO=metal_eco $(ECO_ENV) \
	  $(LAYOUT_RUN) $(ECO_BUILD)/metal_eco.log flow/metal_eco.tcl || { rm -f $@; exit 1; }
	ECO_CHECK_DB=$(ECO_START_DB) ECO_CHECK_LABEL=start $(ECO_ENV) \
	  $(LAYOUT_RUN) $(ECO_BUILD)/metal_eco_shift_start.log flow/metal_eco_shift.tcl
	ECO_CHECK_DB=$@ ECO_CHECK_LABEL=eco $(ECO_ENV) \
	  $(LAYOUT_RUN) $(ECO_BUILD)/metal_eco_shift_eco.log flow/metal_eco_shift.tcl
	cat $(ECO_BUILD)/metal_eco_shift_start.txt $(ECO_BUILD)/metal_eco_shift_eco.txt >> $(ECO_BUILD)/metal_eco.rpt

$(ECO_BUILD)/metal_eco.v: $(ECO_BUILD)/metal_eco.odb flow/netlist.tcl
	NETLIST_STAGE=metal_eco $(ECO_ENV) $(LAYOUT_RUN) $(ECO_BUILD)/metal_eco_netlist.log flow/netlist.tcl

$(ECO_BUILD)/metal_eco.gds: $(ECO_BUILD)/metal_eco.odb flow/merge_gds.py
	$(GDS_MERGE_RUN) -rd tech=$(PLATFORM_LYT) -rd def=$(ECO_BUILD)/metal_eco.def \
	  -rd lefs="$(abspath $(TECH_LEF) $(SC_LEF) $(ECO_MACRO_LEFS))" -rd gds="$(abspath $(SC_GDS) $(MACRO_GDS))" \
	  -rd out=$(ECO_BUILD)/metal_eco.tmp.gds 2>&1 | tee $(ECO_BUILD)/merge_gds_metal_eco.log
	mv $(ECO_BUILD)/metal_eco.tmp.gds $@

metal-eco: $(ECO_BUILD)/metal_eco.odb $(ECO_BUILD)/metal_eco.v $(ECO_BUILD)/metal_eco.gds
	cat $(ECO_BUILD)/metal_eco.rpt

# Patched copy of the RTL, its design file and its synthesis, the reference of the changed layout
ECO_SOURCE := $(ECO_BUILD)/source
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
$(ECO_SOURCE)/done: $(RTL_FILES) $(wildcard $(ECO_PATCH)/rtl.patch)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl $(ECO_SOURCE)/
	if [ -f $(ECO_PATCH)/rtl.patch ]; then patch -p1 -d $(ECO_SOURCE) < $(ECO_PATCH)/rtl.patch; fi
	touch $@

$(ECO_BUILD)/design.json: design.json $(ECO_SOURCE)/done
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = [sys.argv[2] + "/" + name for name in design["files"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' design.json $(ECO_SOURCE) $@

$(ECO_BUILD)/synth/synth.v: $(ECO_SOURCE)/done tools/synth.tcl $(SYNTH_SDC) $(ECO_MACRO_DIR)/done
	mkdir -p $(ECO_BUILD)/synth
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_BUILD)/synth $(ECO_ENV) $(SYNTH_RUN) 2>&1 | \
	  tee $(ECO_BUILD)/synth/synth.log
	@test -s $@

# Equivalence of the patched layout's netlist with the patched RTL
eco-equivalence: $(ECO_BUILD)/metal_eco.v $(ECO_BUILD)/synth/synth.v
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_BUILD)/synth $(ECO_ENV) tools/equivalence.sh $<

# The patch's own testbench on the patched layout's netlist; eco-drill-sim is the drill's name for it
ECO_SIM := tests/eco_$(ECO_NAME)_sim.sh
eco-sim: $(ECO_BUILD)/metal_eco.v
	$(ECO_SIM) $(ECO_BUILD)/$(ECO_NAME)_sim $<
eco-drill-sim: eco-sim

# The same testbench must pass on the patched RTL copy and fail, by its own verdict, on the released RTL and on
# the start's netlist
test-eco-sim: $(ECO_SOURCE)/done $(ECO_START)/eco.v
	$(ECO_SIM) $(ECO_BUILD)/$(ECO_NAME)_sim_patched_rtl $(ECO_SOURCE)/rtl
	! $(ECO_SIM) $(ECO_BUILD)/$(ECO_NAME)_sim_released_rtl rtl
	grep -qE "^[A-Z ]*FAIL: [0-9]+ errors" $(ECO_BUILD)/$(ECO_NAME)_sim_released_rtl/eco_$(ECO_NAME).log
	! $(ECO_SIM) $(ECO_BUILD)/$(ECO_NAME)_sim_start_netlist $(ECO_START)/eco.v
	grep -qE "^[A-Z ]*FAIL: [0-9]+ errors" $(ECO_BUILD)/$(ECO_NAME)_sim_start_netlist/eco_$(ECO_NAME).log
	@echo "test-eco-sim: the testbench passed on the patched RTL and failed on the released RTL and netlist, as it must"

# The project's clock report on the patched layout
eco-clock-report: $(ECO_BUILD)/metal_eco.odb
	CHECK_DATABASE=$< $(ECO_ENV) $(LAYOUT_RUN) $(ECO_BUILD)/clock_report.log flow/clock_report.tcl

# Sign-off of the patched layout; ECO_SIGNOFF_ONLY names groups or checks, each set with its own output folder
ECO_SIGNOFF_CONFIG ?= signoff/styrax_sync_$(ECO_NAME).toml
ECO_SIGNOFF_ONLY ?=
eco-signoff: $(ECO_BUILD)/metal_eco.v $(ECO_BUILD)/metal_eco.gds $(ECO_BUILD)/synth/synth.v $(ECO_BUILD)/design.json
	signoff run $(ECO_SIGNOFF_CONFIG) -D build=$(ECO_BUILD) -D start=$(ECO_START) -j $(THREADS) $(if \
	  $(ECO_SIGNOFF_ONLY),--only $(ECO_SIGNOFF_ONLY) --out $(ECO_BUILD)/signoff_$(subst $(comma),_,$(ECO_SIGNOFF_ONLY)))

# The mapper must refuse a patch with a cell outside the spare mix, and one bound to a register the layout lacks
comma := ,
ECO_BAD_BUILD := $(ECO_BUILD)/bad_patch
test-metal-eco:
	$(MAKE) --no-print-directory $(ECO_BAD_BUILD)/cell/patch/patch.v ECO_PATCH=tests/cases/eco_bad_cell \
	  ECO_BUILD=$(ECO_BAD_BUILD)/cell ECO_START=$(ECO_START)
	! $(MAKE) --no-print-directory $(ECO_BAD_BUILD)/cell/edits.tsv ECO_PATCH=tests/cases/eco_bad_cell \
	  ECO_BUILD=$(ECO_BAD_BUILD)/cell ECO_START=$(ECO_START)
	grep -q "MISS patch cell .*: mux2_1 is not in the spare mix" $(ECO_BAD_BUILD)/cell/eco_map.log
	@echo "test-metal-eco: the mapper refused the cell outside the spare mix, as it must"
	$(MAKE) --no-print-directory $(ECO_BAD_BUILD)/register/patch/patch.v ECO_PATCH=tests/cases/eco_bad_register \
	  ECO_BUILD=$(ECO_BAD_BUILD)/register ECO_START=$(ECO_START)
	! $(MAKE) --no-print-directory $(ECO_BAD_BUILD)/register/edits.tsv ECO_PATCH=tests/cases/eco_bad_register \
	  ECO_BUILD=$(ECO_BAD_BUILD)/register ECO_START=$(ECO_START)
	grep -q "MISS .*: no register u_cfg_regs.detect_total\[[0-3]\] in the database" \
	  $(ECO_BAD_BUILD)/register/eco_map.log
	@echo "test-metal-eco: the mapper refused the binding to a missing register, as it must"
