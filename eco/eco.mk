# Metal-only ECO on the signed layout

# A patch folder holds patch.sv, the new logic as one module, and bindings.txt, which joins its ports to the
# signed netlist; patch.sdc may time the patch for its synthesis, and a .patch file changes a copy of the project,
# whose RTL is then the reference for the result. cases.txt names the test cases that the patched model writes
# anew in that copy, each with the testbench run that plays it. The patch's own testbench, tests/eco_NAME_sim.sh
# with tb/eco_NAME_tb.sv, runs on an RTL folder or a netlist.
# ECO_START is the build folder of the signed layout, whose eco.odb the stage starts from and never writes.
ECO_PATCH ?= eco/drill
ECO_NAME := $(notdir $(ECO_PATCH))
ECO_BUILD ?= build/eco_$(ECO_NAME)
ECO_START ?= $(BUILD)
ECO_START_DB := $(ECO_START)/eco.odb
ECO_REACH ?= 200
# A Python with the klayout module, for the mask comparison
PYTHON_EXE ?= python3
ECO_TOP = $(shell sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(ECO_PATCH)/patch.sv | head -1)

# The stage's own copies of the SRAM views, which its layout scripts and its sign-off read from its build folder
ECO_MACRO_DIR := $(ECO_BUILD)/macros
ECO_MACRO_LEFS := $(foreach m,$(SRAM_MASTERS),$(ECO_MACRO_DIR)/$(m).lef)
ECO_MACRO_LIBS := $(foreach m,$(SRAM_MASTERS),$(ECO_MACRO_DIR)/$(m)_TT_1p8V_25C.lib)
ECO_ENV = BUILD=$(ECO_BUILD) MACRO_LEFS="$(ECO_MACRO_LEFS)" MACRO_LIBS="$(ECO_MACRO_LIBS)"

.PHONY: metal-eco eco-equivalence eco-sim eco-drill-sim test-eco-sim eco-clock-report eco-signoff test-metal-eco \
  eco-views eco-case eco-release test-eco-sim-rtl eco-patch-timing eco-masks test-eco-masks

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
# The stage routes in scratch sessions of its own, which it starts with ECO_ROUTE_RUN
$(ECO_BUILD)/metal_eco.odb: $(ECO_BUILD)/edits.tsv $(ECO_START_DB) $(COMMON_SCRIPTS) constraints/shift.sdc \
  flow/metal_eco.tcl flow/metal_eco_route.tcl flow/metal_eco_wires.tcl flow/metal_eco_shift.tcl
	ECO_START_DB=$(ECO_START_DB) ECO_EDITS=$< ECO_TABLE=$(ECO_BUILD)/spares.tsv ECO_TO=metal_eco $(ECO_ENV) \
	  ECO_ROUTE_RUN="$(LAYOUT_RUN)" \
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

# Patched copy of the project: the patch's change to the RTL and the model, the test cases that cases.txt names
# written anew by the patched model, and every other file as committed. Its build folder is a link to this one's,
# so that its testbenches and sign-off find the layouts. The patched RTL is the reference of the changed layout.
ECO_SOURCE := $(ECO_BUILD)/source
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_SOURCE_PATCHES := $(wildcard $(ECO_PATCH)/*.patch)
ECO_CASES := $(wildcard $(ECO_PATCH)/cases.txt)
ECO_COPIED := Makefile design.json rtl model tb tests constraints signoff tools doc runs flow scripts eco
$(ECO_BUILD)/source.sum: FORCE
	mkdir -p $(ECO_BUILD)
	@new=$@.new.$$$$; sha256sum $$(find $(ECO_COPIED) -type f | sort) $(ECO_SOURCE_PATCHES) $(ECO_CASES) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp: ECO source copy inputs changed"; fi

$(ECO_SOURCE)/done: $(ECO_BUILD)/source.sum
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	ln -s $$(realpath --relative-to=$(ECO_SOURCE) build) $(ECO_SOURCE)/build
	for patch_file in $(ECO_SOURCE_PATCHES); do patch -p1 -d $(ECO_SOURCE) < $$patch_file || exit 1; done
	if [ -n "$(ECO_CASES)" ]; then cd $(ECO_SOURCE) && \
	  python3 model/make_cases.py $$(awk '/^[a-z]/ { print $$1 }' $(abspath $(ECO_CASES))); fi
	touch $@

# Content stamp of the patched RTL, which its synthesis reads
$(ECO_BUILD)/source_rtl.sum: $(ECO_SOURCE)/done
	@new=$@.new.$$$$; (cd $(ECO_SOURCE) && sha256sum $(RTL_FILES)) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp: patched RTL changed"; fi

$(ECO_BUILD)/design.json: design.json $(ECO_SOURCE)/done
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = [sys.argv[2] + "/" + name for name in design["files"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' design.json $(ECO_SOURCE) $@

$(ECO_BUILD)/synth/synth.v: $(ECO_BUILD)/source_rtl.sum tools/synth.tcl $(SYNTH_SDC) $(ECO_MACRO_DIR)/done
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
# the start's netlist; test-eco-sim-rtl, which needs no layout, runs the first two in CI
test-eco-sim-rtl: $(ECO_SOURCE)/done
	$(ECO_SIM) $(ECO_BUILD)/$(ECO_NAME)_sim_patched_rtl $(ECO_SOURCE)/rtl
	! $(ECO_SIM) $(ECO_BUILD)/$(ECO_NAME)_sim_released_rtl rtl
	grep -qE "^[A-Z ]*FAIL: [0-9]+ errors" $(ECO_BUILD)/$(ECO_NAME)_sim_released_rtl/eco_$(ECO_NAME).log
	@echo "test-eco-sim-rtl: the testbench passed on the patched RTL and failed on the released RTL, as it must"
test-eco-sim: test-eco-sim-rtl $(ECO_START)/eco.v
	! $(ECO_SIM) $(ECO_BUILD)/$(ECO_NAME)_sim_start_netlist $(ECO_START)/eco.v
	grep -qE "^[A-Z ]*FAIL: [0-9]+ errors" $(ECO_BUILD)/$(ECO_NAME)_sim_start_netlist/eco_$(ECO_NAME).log
	@echo "test-eco-sim: the testbench failed on the start's netlist, as it must"

# The project's clock report on the patched layout
eco-clock-report: $(ECO_BUILD)/metal_eco.odb
	CHECK_DATABASE=$< $(ECO_ENV) $(LAYOUT_RUN) $(ECO_BUILD)/clock_report.log flow/clock_report.tcl

# Setup and hold through every spare output that the fix uses, in each mode at each corner, each in a session of its
# own with the ECO sign-off's parasitics and effective constraints (ECO_SIGNOFF_DIR, a whole run's output folder)
ECO_SIGNOFF_DIR ?= $(ECO_BUILD)/../signoff/styrax_sync_$(ECO_NAME)
ECO_PATCH_TIMING := $(ECO_BUILD)/analysis/patch_timing
eco-patch-timing: $(ECO_BUILD)/metal_eco.odb
	mkdir -p $(ECO_PATCH_TIMING)
	$(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),CHECK_DATABASE=$< SIGNOFF_OUT=$(ECO_SIGNOFF_DIR) \
	  PATCH_MODE=$(mode) PATCH_TIMING_OUT=$(ECO_PATCH_TIMING)/$(mode)_$(corner).csv FLOW_CORNERS=$(corner) $(ECO_ENV) \
	  $(LAYOUT_RUN) $(ECO_PATCH_TIMING)/$(mode)_$(corner).log scripts/patch_timing.tcl &&)) true
	grep -h "patch timing: [a-z]* " $(ECO_PATCH_TIMING)/*.log | grep -v "FAIL\|PASS\|constraints"

# The masks that the fix changes: the placed cells and macros of the start and of the patched layout compared, then
# their routing layer by layer (scripts/gds_layer_diff.py); test-eco-masks shows it failing on a moved cell
eco-masks: $(ECO_BUILD)/metal_eco.gds
	mkdir -p $(ECO_BUILD)/analysis
	$(PYTHON_EXE) scripts/gds_layer_diff.py $(ECO_START)/eco.gds $< | tee $(ECO_BUILD)/analysis/masks.log
test-eco-masks: $(ECO_BUILD)/metal_eco.gds
	mkdir -p $(ECO_BUILD)/analysis
	$(PYTHON_EXE) tests/moved_cell_gds.py $< $(ECO_BUILD)/analysis/moved_cell.gds
	! $(PYTHON_EXE) scripts/gds_layer_diff.py $< $(ECO_BUILD)/analysis/moved_cell.gds > $(ECO_BUILD)/analysis/masks_moved.log
	grep -q "placed cells differ" $(ECO_BUILD)/analysis/masks_moved.log
	@echo "test-eco-masks: the comparison failed on the moved cell, as it must"

# Hand-off views of the patched layout: netlist, LEF, SPEF, pin order and GDS in one session, then each mode's SDC
# and each corner's Liberty in a session of its own
ECO_VIEW_DIR := $(ECO_BUILD)/views
$(ECO_VIEW_DIR)/done: $(ECO_BUILD)/metal_eco.odb $(ECO_BUILD)/metal_eco.gds flow/views.tcl
	mkdir -p $(ECO_VIEW_DIR)
	cp $(ECO_BUILD)/metal_eco.gds $(ECO_VIEW_DIR)/$(DESIGN_TOP).gds
	VIEW_STAGE=metal_eco $(ECO_ENV) $(LAYOUT_RUN) $(ECO_BUILD)/views.log flow/views.tcl
	$(foreach mode,func shift,VIEW_STAGE=metal_eco VIEW_MODE=$(mode) $(ECO_ENV) \
	  $(LAYOUT_RUN) $(ECO_BUILD)/views_$(mode).log flow/views.tcl &&) true
	$(foreach corner,$(VIEW_CORNERS),VIEW_STAGE=metal_eco FLOW_CORNERS=$(corner) $(ECO_ENV) \
	  $(LAYOUT_RUN) $(ECO_BUILD)/views_$(corner).log flow/views.tcl &&) true
	touch $@
eco-views: $(ECO_VIEW_DIR)/done
	ls -l $(ECO_VIEW_DIR)

# The locked testbench's runs that play the cases rewritten by the patched model: they must pass on the patched
# copy and fail, by the testbench's own verdict, on the released RTL
ECO_CASE_RUNS = $(shell awk '/^[a-z]/ { $$1 = ""; print }' $(ECO_CASES) | sort -u)
eco-case: $(ECO_SOURCE)/done
	@test -n "$(ECO_CASES)" || { echo "eco-case: $(ECO_PATCH) has no cases.txt"; exit 1; }
	cd $(ECO_SOURCE) && BENCH_BUILD=$(abspath $(ECO_BUILD))/case_patched SKIP_SIMULATOR=1 tests/sim.sh $(ECO_CASE_RUNS)
	! (cd $(ECO_SOURCE) && BENCH_BUILD=$(abspath $(ECO_BUILD))/case_released SKIP_SIMULATOR=1 \
	  DUT_FILES="$(abspath $(RTL_FILES))" tests/sim.sh $(ECO_CASE_RUNS))
	grep -l "^BENCH FAIL" $(ECO_BUILD)/case_released/*.log
	@echo "eco-case: the rewritten cases passed on the patched copy and failed on the released RTL, as they must"

# Sign-off of the patched layout. It runs in the patched copy, whose testbench cases are the patch's, with the copy's
# records; RECORD=1 brings those back. The lock check compares the repository, whose cases are as locked, so it
# runs from the repository's root. ECO_SIGNOFF_ONLY names groups or checks, each set with its own output folder.
ECO_SIGNOFF_CONFIG ?= signoff/styrax_sync_$(ECO_NAME).toml
ECO_SIGNOFF_ONLY ?=
ECO_SIGNOFF_OUT = $(ECO_BUILD)/signoff_$(subst $(comma),_,$(ECO_SIGNOFF_ONLY))
eco-signoff: $(ECO_BUILD)/metal_eco.v $(ECO_BUILD)/metal_eco.gds $(ECO_BUILD)/synth/synth.v $(ECO_BUILD)/design.json \
  $(ECO_SOURCE)/done $(ECO_VIEW_DIR)/done
	cd $(ECO_SOURCE) && signoff run $(ECO_SIGNOFF_CONFIG) -D build=$(ECO_BUILD) -D start=$(ECO_START) -j $(THREADS) \
	  $(if $(ECO_SIGNOFF_ONLY),--only $(ECO_SIGNOFF_ONLY) --out $(abspath $(ECO_SIGNOFF_OUT)),$(SIGNOFF_FLAGS))
	$(if $(and $(RECORD),$(if $(ECO_SIGNOFF_ONLY),,1)),cp $(ECO_SOURCE)/runs/signoff.csv runs/signoff.csv)
	$(if $(ECO_SIGNOFF_ONLY),,signoff run $(ECO_SIGNOFF_CONFIG) -D build=$(ECO_BUILD) -D start=$(ECO_START) \
	  --only lock --out $(ECO_BUILD)/signoff_lock)

# The whole sign-off of a released fix, after its layout's: the command, then the project's own scripts on the
# patched layout and copy
eco-release:
	status=0; \
	$(MAKE) metal-eco eco-views || exit 1; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) eco-clock-report || status=1; \
	CHECK_DATABASE=$(ECO_BUILD)/metal_eco.odb $(ECO_ENV) $(LAYOUT_RUN) $(ECO_BUILD)/check_floorplan.log \
	  flow/check_floorplan.tcl || status=1; \
	tests/scan_sim.sh $(ECO_BUILD)/metal_eco.v || status=1; \
	(cd $(ECO_SOURCE) && XPROP_DIR=$(abspath $(ECO_BUILD))/xprop tests/xprop_sim.sh) || status=1; \
	$(MAKE) eco-sim test-eco-sim eco-case test-metal-eco || status=1; \
	exit $$status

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
