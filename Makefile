# Styrax-SYNC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN_TOP := styrax_sync
BUILD ?= build/styrax_sync
RTL_FILES ?= rtl/styrax_pkg.sv $(filter-out rtl/styrax_pkg.sv,$(sort $(wildcard rtl/*.sv)))

include tools/flow.mk

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SC_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
LIB_SLOW := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_TYPICAL := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
LIB_FAST := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
MACRO_DIR := $(BUILD)/macros
MACRO_LEFS := $(foreach m,$(SRAM_MASTERS),$(MACRO_DIR)/$(m).lef)
MACRO_LIBS := $(foreach m,$(SRAM_MASTERS),$(MACRO_DIR)/$(m)_TT_1p8V_25C.lib)
MACRO_GDS := $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)

DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
SYNTH_SDC := constraints/func.sdc
SIGNOFF_SDC_DIR := /opt/signoff
SYNTH_DIR := $(BUILD)/synth

export DESIGN_TOP BUILD RTL_FILES TECH_LEF SC_LEF SC_GDS LIB_SLOW LIB_TYPICAL LIB_FAST
export MACRO_LEFS MACRO_LIBS MACRO_GDS DONT_USE_CELLS SYNTH_SDC SIGNOFF_SDC_DIR SYNTH_DIR

.PHONY: all synth macros floorplan place cts route final eco views picture clock-report test-clock-report check-floorplan \
  test-check-floorplan ci-flow signoff clean FORCE model-test bench units scan-sim test-scan-sim xprop-sim test-xprop-sim ci
all: final

$(BUILD):
	mkdir -p $@

# Content stamps: a stamp is rewritten only when the sum of its inputs changes, so a stage is redone
# only when the content of what it reads has changed. Each make call writes its own new sum, so that calls side
# by side on one build folder do not remove each other's.
define stamp
$(BUILD)/$(1).sum: FORCE $(3) | $(BUILD)
	@new=$$@.new.$$$$$$$$; sha256sum $(2) > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "stamp: $(1) inputs changed"; fi
endef

# Macro views
$(eval $(call stamp,macros,flow/macro_views.tcl $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef $(SRAM_DIR)/lib/$(m)_TT_1p8V_25C.lib)))
$(MACRO_DIR)/done: $(BUILD)/macros.sum
	tclsh flow/macro_views.tcl $(MACRO_DIR) $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef $(SRAM_DIR)/lib/$(m)_TT_1p8V_25C.lib)
	touch $@
macros: $(MACRO_DIR)/done

# Synthesis
$(eval $(call stamp,synth,$(RTL_FILES) tools/synth.tcl $(SYNTH_SDC) $(MACRO_LEFS) $(MACRO_LIBS),$(MACRO_DIR)/done))
$(SYNTH_DIR)/synth.v: $(BUILD)/synth.sum $(MACRO_DIR)/done
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@test -s $@
synth: $(SYNTH_DIR)/synth.v

# Layout stages: each reads the previous stage's database and writes its own
COMMON_SCRIPTS := flow/setup.tcl constraints/func.sdc

$(eval $(call stamp,floorplan,$(SYNTH_DIR)/synth.v $(COMMON_SCRIPTS) flow/floorplan.tcl flow/power.tcl flow/scan.tcl,$(SYNTH_DIR)/synth.v))
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum $(SYNTH_DIR)/synth.v
	$(LAYOUT_RUN) $(BUILD)/floorplan.log flow/floorplan.tcl

$(eval $(call stamp,place,$(BUILD)/floorplan.odb $(COMMON_SCRIPTS) flow/place.tcl flow/scan.tcl flow/spares.tcl flow/spare_cover.py,$(BUILD)/floorplan.odb))
$(BUILD)/place.odb: $(BUILD)/place.sum $(BUILD)/floorplan.odb
	$(LAYOUT_RUN) $(BUILD)/place.log flow/place.tcl

$(eval $(call stamp,cts,$(BUILD)/place.odb $(COMMON_SCRIPTS) constraints/shift.sdc flow/clock.tcl,$(BUILD)/place.odb))
$(BUILD)/cts.odb: $(BUILD)/cts.sum $(BUILD)/place.odb
	$(LAYOUT_RUN) $(BUILD)/cts.log flow/clock.tcl

$(eval $(call stamp,route,$(BUILD)/cts.odb $(COMMON_SCRIPTS) constraints/shift.sdc flow/route.tcl,$(BUILD)/cts.odb))
$(BUILD)/route.odb: $(BUILD)/route.sum $(BUILD)/cts.odb
	$(LAYOUT_RUN) $(BUILD)/route.log flow/route.tcl

$(eval $(call stamp,final,$(BUILD)/route.odb $(COMMON_SCRIPTS) flow/final.tcl,$(BUILD)/route.odb))
$(BUILD)/final.odb: $(BUILD)/final.sum $(BUILD)/route.odb
	$(LAYOUT_RUN) $(BUILD)/final.log flow/final.tcl

# Layout with the cells' and the SRAMs' drawn views, and a picture of it
PLATFORM_LYT := $(PLATFORM_DIR)/sky130hd.lyt
GDS_MERGE_RUN = klayout -zz -r flow/merge_gds.py
$(BUILD)/final.gds $(BUILD)/eco.gds: $(BUILD)/%.gds: $(BUILD)/%.odb flow/merge_gds.py
	$(GDS_MERGE_RUN) -rd tech=$(PLATFORM_LYT) -rd def=$(BUILD)/$*.def -rd lefs="$(abspath $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS))" \
	  -rd gds="$(abspath $(SC_GDS) $(MACRO_GDS))" -rd out=$(BUILD)/$*.tmp.gds 2>&1 | tee $(BUILD)/merge_gds_$*.log
	mv $(BUILD)/$*.tmp.gds $@
$(BUILD)/final.png $(BUILD)/eco.png: $(BUILD)/%.png: $(BUILD)/%.odb flow/picture.tcl
	PICTURE_STAGE=$* $(PICTURE_RUN) $(BUILD)/$*_picture.log flow/picture.tcl

# Picture of the spare groups on the signed layout
$(BUILD)/spares.png: $(BUILD)/eco.odb flow/spare_picture.py
	klayout -zz -r flow/spare_picture.py -rd def=$(BUILD)/eco.def -rd lefs="$(abspath $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS))" \
	  -rd out=$@ 2>&1 | tee $(BUILD)/spare_picture.log

# ECO on the finished layout, the functional mode first, then hold in shift, then the nets that the open antenna
# check finds over a ratio routed anew; ECO_SPEF_DIR may name a folder of CORNER.spef from sign-off for the first
# pass
$(eval $(call stamp,eco,$(BUILD)/final.odb $(COMMON_SCRIPTS) constraints/shift.sdc flow/eco.tcl flow/antenna_check.tcl flow/antenna_eco.tcl tools/net_layers.tcl,$(BUILD)/final.odb))
$(BUILD)/eco.odb: $(BUILD)/eco.sum $(BUILD)/final.odb
	ECO_MODE=func ECO_FROM=final ECO_TO=eco_func $(LAYOUT_RUN) $(BUILD)/eco_func.log flow/eco.tcl
	ECO_MODE=shift ECO_FROM=eco_func ECO_TO=eco_shift ECO_SPEF_DIR= $(LAYOUT_RUN) $(BUILD)/eco.log flow/eco.tcl
	ANTENNA_STAGE=eco_shift ANTENNA_REPORT=$(BUILD)/eco_shift_antenna.rpt $(ANTENNA_RUN) $(BUILD)/eco_shift_antenna.log \
	  flow/antenna_check.tcl
	ANTENNA_FROM=eco_shift ANTENNA_TO=eco ANTENNA_REPORT=$(BUILD)/eco_shift_antenna.rpt \
	  $(LAYOUT_RUN) $(BUILD)/antenna_eco.log flow/antenna_eco.tcl
	ANTENNA_STAGE=eco ANTENNA_REPORT=$(BUILD)/eco_antenna.rpt $(ANTENNA_RUN) $(BUILD)/eco_antenna.log flow/antenna_check.tcl
	grep -q "antenna check: eco, 0 nets over a ratio" $(BUILD)/eco_antenna.log || { rm -f $@; exit 1; }

floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
final: $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/final.png
eco: $(BUILD)/eco.odb $(BUILD)/eco.gds $(BUILD)/eco.png $(BUILD)/spares.png

# Stage of the signed layout, as the sign-off configuration names it
SIGNED_STAGE := $(shell awk -F '"' '/^\[/ { vars = ($$0 == "[vars]") } vars && /^stage *=/ { print $$2 }' signoff/styrax_sync.toml)

# Clock tree against its targets, on the signed layout
clock-report: $(BUILD)/$(SIGNED_STAGE).odb
	CHECK_DATABASE=$< $(LAYOUT_RUN) $(BUILD)/clock_report.log flow/clock_report.tcl

# The same report must fail on a layout with one register's clock delayed past the limit
test-clock-report: $(BUILD)/route.odb
	$(LAYOUT_RUN) $(BUILD)/late_register.log tests/cases/late_register.tcl
	! CHECK_DATABASE=$(BUILD)/late_register.odb $(LAYOUT_RUN) $(BUILD)/clock_report_late.log flow/clock_report.tcl
	grep -q "core_clk insertion, latest pin.*MISS" $(BUILD)/clock_report_late.log
	@echo "test-clock-report: the report failed on the delayed register, as it must"

# Placed design against the floorplan and scan targets; CHECK_STAGE=$(SIGNED_STAGE) checks the signed layout,
# on which the starting utilization is not measured
CHECK_STAGE ?= place
check-floorplan: $(BUILD)/$(CHECK_STAGE).odb
	CHECK_DATABASE=$< $(LAYOUT_RUN) $(BUILD)/check_floorplan_$(CHECK_STAGE).log flow/check_floorplan.tcl

# The same check must fail on a placed design with a mirrored SRAM, an SRAM ground left open, a signal wire on
# met5, a netlist grown by 2% inside the fixed outline and no spares at the west end
test-check-floorplan: $(BUILD)/place.odb
	$(LAYOUT_RUN) $(BUILD)/rotated_macro.log tests/cases/rotated_macro.tcl
	! CHECK_DATABASE=$(BUILD)/rotated_macro.odb $(LAYOUT_RUN) $(BUILD)/check_rotated_macro.log flow/check_floorplan.tcl
	grep -q "MISS u_hist_c1_bw2.u_macro is MX, not R0" $(BUILD)/check_rotated_macro.log
	@echo "test-check-floorplan: the check failed on the mirrored SRAM, as it must"
	$(LAYOUT_RUN) $(BUILD)/unconnected_supply.log tests/cases/unconnected_supply.tcl
	! CHECK_DATABASE=$(BUILD)/unconnected_supply.odb $(LAYOUT_RUN) $(BUILD)/check_unconnected_supply.log flow/check_floorplan.tcl
	grep -q "MISS supply pin u_hist_c1_bw2.u_macro/vssd1 is not on VSS" $(BUILD)/check_unconnected_supply.log
	@echo "test-check-floorplan: the check failed on the unconnected SRAM ground, as it must"
	$(LAYOUT_RUN) $(BUILD)/met5_signal.log tests/cases/met5_signal.tcl
	! CHECK_DATABASE=$(BUILD)/met5_signal.odb $(LAYOUT_RUN) $(BUILD)/check_met5_signal.log flow/check_floorplan.tcl
	grep -q "MISS net core_rst_n is routed on met5" $(BUILD)/check_met5_signal.log
	@echo "test-check-floorplan: the check failed on the signal net on met5, as it must"
	$(LAYOUT_RUN) $(BUILD)/grown_netlist.log tests/cases/grown_netlist.tcl
	! CHECK_DATABASE=$(BUILD)/grown_netlist.odb $(LAYOUT_RUN) $(BUILD)/check_grown_netlist.log flow/check_floorplan.tcl
	grep -qE "MISS start utilization [0-9.]+% is not 45.0%" $(BUILD)/check_grown_netlist.log
	@echo "test-check-floorplan: the check failed on the netlist grown past the fixed outline, as it must"
	$(LAYOUT_RUN) $(BUILD)/missing_spares.log tests/cases/missing_spares.tcl
	! CHECK_DATABASE=$(BUILD)/missing_spares.odb $(LAYOUT_RUN) $(BUILD)/check_missing_spares.log flow/check_floorplan.tcl
	grep -qE "MISS row point .* um from the nearest spare group" $(BUILD)/check_missing_spares.log
	@echo "test-check-floorplan: the check failed on the spare groups taken out of the west end, as it must"
	$(LAYOUT_RUN) $(BUILD)/stripped_control_spares.log tests/cases/stripped_control_spares.tcl
	! CHECK_DATABASE=$(BUILD)/stripped_control_spares.odb $(LAYOUT_RUN) $(BUILD)/check_stripped_control_spares.log \
	  flow/check_floorplan.tcl
	grep -q "MISS no spare group holds the control mix" $(BUILD)/check_stripped_control_spares.log
	@echo "test-check-floorplan: the check failed on the control groups without their strong buffer, as it must"

# Picture of the placed design
picture: $(BUILD)/place.odb
	$(PICTURE_RUN) $(BUILD)/picture.log flow/picture.tcl

# Hand-off views: netlist, LEF, SPEF and pin order in one session, then each mode's SDC and each corner's
# Liberty in a session of its own
VIEW_DIR := $(BUILD)/views
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
views: $(BUILD)/eco.odb $(BUILD)/eco.gds
	mkdir -p $(VIEW_DIR)
	cp $(BUILD)/eco.gds $(VIEW_DIR)/$(DESIGN_TOP).gds
	$(LAYOUT_RUN) $(BUILD)/views.log flow/views.tcl
	$(foreach mode,func shift,VIEW_MODE=$(mode) $(LAYOUT_RUN) $(BUILD)/views_$(mode).log flow/views.tcl &&) true
	$(foreach corner,$(VIEW_CORNERS),FLOW_CORNERS=$(corner) $(LAYOUT_RUN) $(BUILD)/views_$(corner).log flow/views.tcl &&) true
	ls -l $(VIEW_DIR)

# Continuous integration: the flow through global placement, its checks and the early sign-off
ci-flow: check-floorplan test-check-floorplan
	signoff run signoff/styrax_sync.toml -D build=$(BUILD) --early $(BUILD)/place.def

# Latest end of a dual packet whose 2 MHz search is unconfirmed, simulated at 24, 32 and 48 lanes (about 17 minutes
# at 4 threads, so not in CI) and compared with the schedule model
.PHONY: dual-end-sim
dual-end-sim:
	THREADS=$(THREADS) tests/dual_end_sim.sh $(BUILD)/s1
	python3 model/schedule.py --compare $(BUILD)/s1/results.txt

# Reference model and correlator schedule
model-test:
	python3 -m pytest -q tests/test_model.py
	python3 model/schedule.py

# Top-level testbench and unit testbenches
bench:
	tests/sim.sh
units:
	status=0; for script in tests/units/*.sh; do echo "== $$script"; $$script || status=1; done; exit $$status

# Top-level benches of the return from IDLE, of samples close on the search clock around IDLE, and of the loop's
# refinement, on rtl/
.PHONY: enable-return-sim idle-spacing-sim loop-refine-sim test-release-benches
enable-return-sim:
	THREADS=$(THREADS) tests/enable_return_sim.sh $(BUILD)/enable_return rtl
idle-spacing-sim:
	THREADS=$(THREADS) tests/idle_spacing_sim.sh $(BUILD)/idle_spacing rtl
loop-refine-sim:
	THREADS=$(THREADS) tests/loop_refine_sim.sh $(BUILD)/loop_refine rtl

# All three must fail on the RTL of release 2.2 (commit 6af7a61), which needs the repository's history
RELEASE_2_2_RTL := $(BUILD)/release_2_2/rtl
test-release-benches:
	mkdir -p $(RELEASE_2_2_RTL)
	for file in $$(git ls-tree --name-only 6af7a61 rtl/); do git show 6af7a61:$$file > $(BUILD)/release_2_2/$$file || exit 1; done
	! THREADS=$(THREADS) tests/enable_return_sim.sh $(BUILD)/enable_return_2_2 $(RELEASE_2_2_RTL)
	grep -q "^enable return: FAIL" $(BUILD)/enable_return_2_2/enable_return.log
	! THREADS=$(THREADS) tests/idle_spacing_sim.sh $(BUILD)/idle_spacing_2_2 $(RELEASE_2_2_RTL)
	grep -q "^idle spacing: FAIL" $(BUILD)/idle_spacing_2_2/idle_spacing.log
	! THREADS=$(THREADS) tests/loop_refine_sim.sh $(BUILD)/loop_refine_2_2 $(RELEASE_2_2_RTL)
	grep -q "^loop refine: FAIL" $(BUILD)/loop_refine_2_2/loop_refine.log
	@echo "test-release-benches: the three benches failed on release 2.2's RTL, as they must"

# Netlists of the placed design, with its scan chains stitched, and of the finished layout
$(BUILD)/place.v: $(BUILD)/place.odb flow/netlist.tcl
	NETLIST_STAGE=place $(LAYOUT_RUN) $(BUILD)/place_netlist.log flow/netlist.tcl
$(BUILD)/final.v $(BUILD)/eco.v: $(BUILD)/%.v: $(BUILD)/%.odb flow/netlist.tcl
	NETLIST_STAGE=$* $(LAYOUT_RUN) $(BUILD)/$*_netlist.log flow/netlist.tcl

# Equivalence of that netlist with the RTL
include tools/equivalence.mk

# Scan shift through every chain of the placed netlist
scan-sim: $(BUILD)/place.v
	tests/scan_sim.sh $(BUILD)/place.v

# The same simulation must fail on a netlist with one chain cut
test-scan-sim: $(BUILD)/place.odb
	$(LAYOUT_RUN) $(BUILD)/cut_chain.log tests/cases/cut_chain.tcl
	! tests/scan_sim.sh $(BUILD)/cut_chain.v > $(BUILD)/scan_sim_cut_chain.log
	grep -q "SCAN ERROR chain [0-7]: scan_out never repeats scan_in" $(BUILD)/scan_sim_cut_chain.log
	@echo "test-scan-sim: the simulation failed on the cut chain, as it must"

# No control output unknown after both resets, in four-state runs of the testbench
xprop-sim:
	XPROP_DIR=$(BUILD)/xprop tests/xprop_sim.sh

# The same runs must fail on RTL in which dm_first has no reset value
XPROP_BAD_DIR := $(BUILD)/xprop_unreset
test-xprop-sim:
	tests/cases/unreset_output.sh $(XPROP_BAD_DIR)
	! XPROP_DIR=$(XPROP_BAD_DIR) DUT_FILES="$(filter-out rtl/dm_port.sv,$(RTL_FILES)) $(XPROP_BAD_DIR)/dm_port.sv" \
	  tests/xprop_sim.sh +test=registers > $(XPROP_BAD_DIR)/run.log
	grep -qE "XPROP ERROR.*dm_first is [xX]" $(XPROP_BAD_DIR)/run.log
	@echo "test-xprop-sim: the runs failed on the unreset dm_first, as they must"

# Continuous integration, every step counted
ci:
	tests/ci.sh

# Worst setup and hold paths from the timing reports of a sign-off output folder, for the run records
.PHONY: path-excerpts
SIGNOFF_OUT ?= build/signoff/$(DESIGN_TOP)
path-excerpts:
	tclsh scripts/path_excerpts.tcl $(SIGNOFF_OUT)

# Clock loss on the worst setup paths of a signed layout: skew, derate on the unshared clock path and the
# reconvergence credit, from sign-off's parasitics and constraints at the slow corner
.PHONY: clock-loss
LOSS_PATHS ?= 10
clock-loss: $(BUILD)/$(SIGNED_STAGE).odb
	CHECK_DATABASE=$< SIGNOFF_OUT=$(SIGNOFF_OUT) LOSS_PATHS=$(LOSS_PATHS) LOSS_OUT=$(BUILD)/analysis/clock_loss \
	  FLOW_CORNERS=ss_100C_1v60 $(LAYOUT_RUN) $(BUILD)/clock_loss.log scripts/clock_loss.tcl

# Clock nets' extracted capacitance and their drivers' arrivals on a layout, with the clock report's extraction, to
# compare two layouts' clock reports net by net (scripts/clock_compare.py)
.PHONY: clock-parasitics
CLOCK_DATABASE ?= $(BUILD)/$(SIGNED_STAGE).odb
CLOCK_PARASITICS_OUT ?= $(BUILD)/analysis/clock_parasitics
clock-parasitics: $(CLOCK_DATABASE)
	mkdir -p $(dir $(CLOCK_PARASITICS_OUT))
	CHECK_DATABASE=$< CLOCK_PARASITICS_OUT=$(CLOCK_PARASITICS_OUT) FLOW_CORNERS=ss_100C_1v60 \
	  $(LAYOUT_RUN) $(CLOCK_PARASITICS_OUT).log scripts/clock_parasitics.tcl

# Free spare cells within the ECO mapper's reach of each clock region's registers, on a layout (SPARE_BEFORE: the
# dump of the layout before a fix, to list the spares that the fix took)
.PHONY: spare-pool
SPARE_POOL_OUT ?= $(BUILD)/analysis/spare_pool
SPARE_BEFORE ?=
spare-pool: CHECK_DATABASE ?= $(BUILD)/$(SIGNED_STAGE).odb
spare-pool: $(MACRO_DIR)/done
	mkdir -p $(dir $(SPARE_POOL_OUT))
	CHECK_DATABASE=$(CHECK_DATABASE) SPARE_POOL_DUMP=$(SPARE_POOL_OUT).tsv FLOW_CORNERS=ss_100C_1v60 \
	  $(LAYOUT_RUN) $(SPARE_POOL_OUT).log scripts/spare_pool.tcl
	python3 scripts/spare_pool.py $(SPARE_POOL_OUT).tsv $(if $(SPARE_BEFORE),--before $(SPARE_BEFORE)) \
	  --csv $(SPARE_POOL_OUT).csv

# With two corners loaded the fast corner's clock would mix in: the script must refuse
.PHONY: test-clock-loss
test-clock-loss: $(BUILD)/$(SIGNED_STAGE).odb
	! CHECK_DATABASE=$< SIGNOFF_OUT=$(SIGNOFF_OUT) LOSS_PATHS=2 LOSS_OUT=$(BUILD)/analysis/clock_loss_bad \
	  FLOW_CORNERS="ss_100C_1v60 ff_n40C_1v95" $(LAYOUT_RUN) $(BUILD)/clock_loss_bad.log scripts/clock_loss.tcl
	grep -q "clock loss: FAIL, load one corner only" $(BUILD)/clock_loss_bad.log
	@echo "test-clock-loss: the script refused two corners, as it must"

# Enable timing of the four regional clock gates and the worst local one on a signed layout, setup at ss and hold
# at ff, each corner in a session of its own with sign-off's parasitics and constraints. The targets read the layout
# that CHECK_DATABASE names and never rebuild it, so that they can read an older run's folder.
.PHONY: gate-enables test-gate-enables
GATE_CORNERS ?= ss_100C_1v60 ff_n40C_1v95
GATE_OUT = $(BUILD)/analysis/gate_enables
gate-enables test-gate-enables: CHECK_DATABASE ?= $(BUILD)/$(SIGNED_STAGE).odb
gate-enables: $(MACRO_DIR)/done
	$(foreach corner,$(GATE_CORNERS),CHECK_DATABASE=$(CHECK_DATABASE) SIGNOFF_OUT=$(SIGNOFF_OUT) GATE_OUT=$(GATE_OUT) \
	  FLOW_CORNERS=$(corner) $(LAYOUT_RUN) $(BUILD)/gate_enables_$(corner).log scripts/gate_enables.tcl &&) true
	head -1 $(GATE_OUT)/gate_enables_$(firstword $(GATE_CORNERS)).csv > $(GATE_OUT)/gate_enables.csv
	for corner in $(GATE_CORNERS); do tail -n +2 $(GATE_OUT)/gate_enables_$$corner.csv; done >> $(GATE_OUT)/gate_enables.csv
	cut -d, -f1-10 $(GATE_OUT)/gate_enables.csv | column -s, -t

# With two corners loaded the fast view would take the slow delays, so the script must refuse them
test-gate-enables: $(MACRO_DIR)/done
	! CHECK_DATABASE=$(CHECK_DATABASE) SIGNOFF_OUT=$(SIGNOFF_OUT) GATE_OUT=$(BUILD)/analysis/gate_enables_bad \
	  FLOW_CORNERS="ss_100C_1v60 ff_n40C_1v95" $(LAYOUT_RUN) $(BUILD)/gate_enables_bad.log scripts/gate_enables.tcl
	grep -q "gate enables: FAIL, load one corner only" $(BUILD)/gate_enables_bad.log
	@echo "test-gate-enables: the script refused two corners, as it must"

# Worst setup paths of a signed layout at ss with the place of every pin, the cell and wire delays and the hop
# lengths, for comparing two layouts with scripts/path_moves.py. PLACES_ENDPOINTS may name a file of more endpoints,
# such as another run's worst. Like gate-enables it reads the layout that CHECK_DATABASE names and never rebuilds it.
.PHONY: path-places test-path-places
PLACES_PATHS ?= 10
PLACES_ENDPOINTS ?=
PLACES_OUT ?= $(BUILD)/analysis/path_places
path-places test-path-places: CHECK_DATABASE ?= $(BUILD)/$(SIGNED_STAGE).odb
path-places: $(MACRO_DIR)/done
	CHECK_DATABASE=$(CHECK_DATABASE) SIGNOFF_OUT=$(SIGNOFF_OUT) PLACES_OUT=$(PLACES_OUT) \
	  PLACES_PATHS=$(PLACES_PATHS) PLACES_ENDPOINTS=$(PLACES_ENDPOINTS) FLOW_CORNERS=ss_100C_1v60 \
	  $(LAYOUT_RUN) $(BUILD)/path_places.log scripts/path_places.tcl

# An endpoint that the layout does not hold must stop the script
test-path-places: $(MACRO_DIR)/done
	mkdir -p $(BUILD)/analysis
	echo 'u_stf_detect.no_such_register/D' > $(BUILD)/analysis/missing_endpoint.txt
	! CHECK_DATABASE=$(CHECK_DATABASE) SIGNOFF_OUT=$(SIGNOFF_OUT) PLACES_OUT=$(BUILD)/analysis/path_places_bad \
	  PLACES_PATHS=2 PLACES_ENDPOINTS=$(BUILD)/analysis/missing_endpoint.txt FLOW_CORNERS=ss_100C_1v60 \
	  $(LAYOUT_RUN) $(BUILD)/path_places_bad.log scripts/path_places.tcl
	grep -q "path places: FAIL, endpoint u_stf_detect.no_such_register/D not found" $(BUILD)/path_places_bad.log
	@echo "test-path-places: the script stopped on the missing endpoint, as it must"

# Cells, flops and area per unit of the synthesized netlist; UNIT_DETAIL lists the gates of some units by the
# registers they feed
.PHONY: unit-sizes
UNIT_DETAIL ?=
unit-sizes: $(SYNTH_DIR)/synth.v
	python3 scripts/unit_sizes.py $< $(foreach lib,$(LIB_SLOW) $(MACRO_LIBS),--liberty $(lib)) \
	  $(foreach unit,$(UNIT_DETAIL),--detail $(unit))

# Sign-off: the whole command on the signed layout, then the project's own scripts on the same layout, and the
# floorplan check on the placed design for the starting utilization. RELEASE=1 applies the release bars, and
# RECORD=1 writes the run's main figures to runs/signoff.csv.
SIGNOFF_FLAGS := $(if $(RELEASE),--release) $(if $(RECORD),--record)
.PHONY: signoff-layout
signoff-layout: eco views
	@test -n "$(SIGNED_STAGE)" || { echo "signoff: no stage in signoff/styrax_sync.toml"; exit 1; }
	status=0; \
	signoff run signoff/styrax_sync.toml -D build=$(BUILD) -D stage=$(SIGNED_STAGE) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-floorplan CHECK_STAGE=$(SIGNED_STAGE) || status=1; \
	$(MAKE) $(BUILD)/$(SIGNED_STAGE).v && tests/scan_sim.sh $(BUILD)/$(SIGNED_STAGE).v || status=1; \
	$(MAKE) xprop-sim || status=1; \
	exit $$status

# The released function is rtl/ with the confirmation floor's source patch applied, while tests/cases keeps the
# case that the floor changes as locked. RELEASE=1 therefore writes the patched copy of the project, with the
# cases that the patch rewrites, and lays out and signs off that copy in RELEASE_BUILD. The lock check compares the
# repository itself and runs from its root.
RELEASE_PATCH := eco/xcorr_floor
RELEASE_SOURCE := build/eco_$(notdir $(RELEASE_PATCH))/source
RELEASE_BUILD := build/release
# Sign-off refuses to record figures under the release bars, so the release's rows in runs/signoff.csv are
# written by a run of their own on the patched copy, without them
.PHONY: record-release
record-release:
	$(MAKE) $(RELEASE_SOURCE)/done ECO_PATCH=$(RELEASE_PATCH)
	$(MAKE) -C $(RELEASE_SOURCE) signoff-layout BUILD=$(RELEASE_BUILD) THREADS=$(THREADS) RECORD=1 RELEASE=
	cp $(RELEASE_SOURCE)/runs/signoff.csv runs/signoff.csv

ifdef RELEASE
signoff:
	$(MAKE) $(RELEASE_SOURCE)/done ECO_PATCH=$(RELEASE_PATCH)
	status=0; \
	$(MAKE) -C $(RELEASE_SOURCE) signoff-layout BUILD=$(RELEASE_BUILD) THREADS=$(THREADS) || status=1; \
	signoff run signoff/styrax_sync.toml -D build=$(RELEASE_BUILD) --only lock --out build/signoff_lock || status=1; \
	exit $$status
else
signoff: signoff-layout
endif

# ---------------------------------------------------------------------------------------------------------------
# Hand-off analyses of the signed layout, run after make views: power by testbench activity, IR drop by feed
# point, port timing of the timing views and the scan chains as stitched. Everything goes to $(ANALYSIS_DIR).

.PHONY: activity power-activity power-groups feed-points ir-feed port-timing test-port-timing scan-chains test-scan-chains analysis
ANALYSIS_DIR := $(BUILD)/analysis
VIEW_NETLIST := $(VIEW_DIR)/$(DESIGN_TOP).v

# Testbench windows: search on noise from the first 2 MHz strobe of the aborts run, which opens with 300 us of
# noise; one packet from the AGC freeze to its last beat handed over; the whole workload run
ACTIVITIES := search packet workload
ACTIVITY_WINDOW_search := search
ACTIVITY_RUN_search := +test=aborts
ACTIVITY_WINDOW_packet := packet
ACTIVITY_RUN_packet := +test=bw2_cfo
ACTIVITY_WINDOW_workload := run
ACTIVITY_RUN_workload := +test=workload
SEARCH_CYCLES ?= 16000

# Activity of the hand-off netlist in each window
$(ANALYSIS_DIR)/activity_%.window: $(VIEW_NETLIST) flow/activity.tcl tb/activity_window.sv design.json tb/styrax_sync_tb.sv
	THREADS=$(THREADS) tclsh flow/activity.tcl $(VIEW_NETLIST) $(ANALYSIS_DIR) $* $(ACTIVITY_WINDOW_$*) \
	  $(ACTIVITY_RUN_$*) +search_cycles=$(SEARCH_CYCLES)
activity: $(foreach name,$(ACTIVITIES),$(ANALYSIS_DIR)/activity_$(name).window)

# Power at tt on each activity, with the clock gates as they are and opened
$(ANALYSIS_DIR)/power_%.csv: $(ANALYSIS_DIR)/activity_%.window $(VIEW_DIR)/$(DESIGN_TOP)_tt_025C_1v80.spef \
  flow/power_activity.tcl
	FLOW_CORNERS=tt_025C_1v80 ACTIVITY_NAME=$* $(LAYOUT_RUN) $(ANALYSIS_DIR)/power_$*.log flow/power_activity.tcl
	@test -s $@
# The same power by unit and by register group, for the gating decision
$(ANALYSIS_DIR)/power_groups_%.csv: $(ANALYSIS_DIR)/activity_%.window $(VIEW_DIR)/$(DESIGN_TOP)_tt_025C_1v80.spef \
  flow/power_groups.tcl flow/annotate_activity.tcl
	FLOW_CORNERS=tt_025C_1v80 ACTIVITY_NAME=$* $(LAYOUT_RUN) $(ANALYSIS_DIR)/power_groups_$*.log flow/power_groups.tcl
	@test -s $@
power-groups: $(foreach name,$(ACTIVITIES),$(ANALYSIS_DIR)/power_groups_$(name).csv)

power-activity: $(foreach name,$(ACTIVITIES),$(ANALYSIS_DIR)/power_$(name).csv)
	head -1 $< > $(ANALYSIS_DIR)/power.csv
	for name in $(ACTIVITIES); do tail -n +2 $(ANALYSIS_DIR)/power_$$name.csv; done >> $(ANALYSIS_DIR)/power.csv
	column -s, -t $(ANALYSIS_DIR)/power.csv

# Feed points at one end of every met5 strap, for the sign-off variable feed; the file is kept in signoff/
FEED_EDGE ?= west
signoff/power_sources_$(FEED_EDGE).toml: $(BUILD)/power_sources.toml flow/feed_points.tcl
	tclsh flow/feed_points.tcl $< $(FEED_EDGE) $@
feed-points: signoff/power_sources_$(FEED_EDGE).toml

# Static IR drop fed at both ends, as signed, and at one end, each from the sign-off command's ir check
ir-feed: signoff/power_sources_$(FEED_EDGE).toml
	mkdir -p $(ANALYSIS_DIR)
	status=0; \
	for feed in both $(FEED_EDGE); do \
	  signoff run signoff/styrax_sync.toml -D build=$(BUILD) -D stage=$(SIGNED_STAGE) -D feed=$$feed --only ir -j $(THREADS) \
	    --out $(ANALYSIS_DIR)/ir_$$feed > $(ANALYSIS_DIR)/ir_$$feed.log 2>&1 || status=1; \
	  tail -1 $(ANALYSIS_DIR)/ir_$$feed.log; \
	done; \
	python3 flow/ir_table.py $(ANALYSIS_DIR)/ir.csv both=$(ANALYSIS_DIR)/ir_both \
	  $(FEED_EDGE)=$(ANALYSIS_DIR)/ir_$(FEED_EDGE) || status=1; \
	exit $$status

# Port timing of the slow and fast timing views against the port budgets
port-timing: $(VIEW_DIR)/$(DESIGN_TOP)_ss_100C_1v60.lib $(VIEW_DIR)/$(DESIGN_TOP)_ff_n40C_1v95.lib
	python3 flow/port_timing.py signoff/styrax_sync.limits.toml $^ $(VIEW_DIR)/port_timing.csv

# The same table must fail when the front end takes 12 ns of the period on its inputs
test-port-timing: $(VIEW_DIR)/$(DESIGN_TOP)_ss_100C_1v60.lib $(VIEW_DIR)/$(DESIGN_TOP)_ff_n40C_1v95.lib
	mkdir -p $(ANALYSIS_DIR)
	sed -e '/^name = "fe_\*"/,/^output_ns/ s/^input_ns = .*/input_ns = [0.0, 12.0]/' signoff/styrax_sync.limits.toml \
	  > $(ANALYSIS_DIR)/late_front_end.limits.toml
	! python3 flow/port_timing.py $(ANALYSIS_DIR)/late_front_end.limits.toml $^ $(ANALYSIS_DIR)/port_timing_late.csv \
	  > $(ANALYSIS_DIR)/port_timing_late.log
	grep -q "west .*setup .*MISS" $(ANALYSIS_DIR)/port_timing_late.log
	@echo "test-port-timing: the table failed on the late front end, as it must"

# Scan chains of the signed layout: ports, length, clock domains and lockup latches
scan-chains: $(BUILD)/$(SIGNED_STAGE).odb
	CHAIN_STAGE=$(SIGNED_STAGE) $(LAYOUT_RUN) $(BUILD)/scan_chains.log flow/scan_chains.tcl

# The same trace must fail on the floorplan, where the chains are not stitched yet
test-scan-chains: $(BUILD)/floorplan.odb
	! CHAIN_STAGE=floorplan CHAIN_TABLE=$(ANALYSIS_DIR)/scan_chains_floorplan.csv $(LAYOUT_RUN) \
	  $(BUILD)/scan_chains_floorplan.log flow/scan_chains.tcl
	grep -q "MISS scan_in" $(BUILD)/scan_chains_floorplan.log
	@echo "test-scan-chains: the trace failed on the unstitched floorplan, as it must"

# Decap, fill and spares of the signed layout, and the decap against the packet window's switched capacitance
.PHONY: decap-report
decap-report: $(BUILD)/$(SIGNED_STAGE).odb $(ANALYSIS_DIR)/power.csv $(ANALYSIS_DIR)/power_groups_packet.csv \
  flow/decap_report.tcl runs/decap/decap_capacitance.csv
	CHECK_DATABASE=$< DECAP_REPORT=$(ANALYSIS_DIR)/decap.csv POWER_TABLE=$(ANALYSIS_DIR)/power.csv \
	  POWER_GROUPS=$(ANALYSIS_DIR)/power_groups_packet.csv \
	  $(LAYOUT_RUN) $(ANALYSIS_DIR)/decap_report.log flow/decap_report.tcl
$(ANALYSIS_DIR)/power.csv: power-activity

analysis: port-timing test-port-timing scan-chains power-activity ir-feed decap-report

include eco/eco.mk

clean:
	rm -rf $(BUILD)
