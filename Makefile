# Citron-BIC: synthesis to the final layout, and the CI checks of the placed design

FLOW_BUILD ?= build/flow
BUILD := $(FLOW_BUILD)
export FLOW_BUILD
LOGS := $(BUILD)/logs
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/common.tcl constraints/fast.sdc constraints/slow.sdc constraints/shift.sdc \
	constraints/fast_1200.sdc constraints/slow_1200.sdc constraints/shift_1200.sdc
OPENROAD := openroad -no_init -exit
MODES := fast slow shift

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR ?= /tmp

# Runs a tool into its log; on failure, shows the log's end
run = $(1) > $(2) 2>&1 || { tail -40 $(2); echo "failed: see $(2)"; exit 1; }

# Stage stamps
# A checkout gives every committed file a new date, and no rule has a committed file as a prerequisite.
# Each rule depends instead on its stage's stamp under $(BUILD)/stamps, which lists the SHA-256 of the
# stage's input files and the make variables that change its result. scripts/stage_stamp.py rewrites a stamp
# only when that list changes, and make reads the stamp's date again after the recipe. Outputs of earlier
# stages stay dated prerequisites, since they live in the build folder.
#
# The stamp recipe is marked + so that it also runs under make -n and make -q, which then show only the
# stages whose inputs changed. Left unmarked, a dry run would take every stamp as rewritten and list every
# stage. A dry run therefore updates the stamps, and one taken during an edit that is later undone costs
# that stage one more run.
#
# The checks and the hand-off are phony and run every time. Their stamps only check that the inputs exist.
#
# FLOW_THREADS is a run setting and no stamp input, but results repeat exactly only at a fixed thread count.
# Editing a recipe in this Makefile restarts no stage. To rerun one, remove its stamp.
STAMPS := $(BUILD)/stamps
FLOW_SETUP := flow/setup.tcl
STAMP_SETTINGS := FLOW_HOME

# A stamp keeps its inputs in order, and a reordered RTL_FILES changes the synthesis stamp as well
synth_inputs := design.json $(RTL_FILES) flow/synth.tcl $(FLOW_SETUP)
floorplan_inputs := $(FLOW_SETUP) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl \
	constraints/pin_order.cfg
global_inputs := $(FLOW_SETUP) flow/global_place.tcl flow/scan.tcl $(SDC)
place_inputs := $(FLOW_SETUP) flow/place.tcl $(SDC)
report_inputs := $(FLOW_SETUP) flow/report.tcl $(SDC)
cts_inputs := $(FLOW_SETUP) flow/cts.tcl $(SDC)
repair_inputs := $(FLOW_SETUP) flow/repair.tcl $(SDC)
route_inputs := $(FLOW_SETUP) flow/route.tcl $(SDC)
eco_inputs := $(FLOW_SETUP) flow/eco.tcl $(SDC)
finish_inputs := $(FLOW_SETUP) flow/finish.tcl
gds_inputs := flow/gds_vias.py
gds_settings := DESIGN KIT_LEFS KIT_GDS
pads-find_inputs := flow/grid_pads_find.py
pads-apply_inputs := flow/grid_pads_apply.py
final_inputs := $(FLOW_SETUP) flow/final.tcl
check-clocks_inputs := $(FLOW_SETUP) scripts/check_clock_tree.tcl $(SDC)
check-cells_inputs := $(FLOW_SETUP) scripts/check_cells.tcl
check-scan-hold_inputs := $(FLOW_SETUP) scripts/check_scan_hold.tcl $(SDC)
handoff_inputs := $(FLOW_SETUP) flow/handoff.tcl $(SDC) constraints/pin_order.cfg doc/integration.rst
check-handoff_inputs := $(FLOW_SETUP) scripts/compare_views.tcl scripts/compare_views.py scripts/check_handoff.py \
	scripts/read_views.tcl $(SDC)
check-drc-die_inputs := scripts/check_drc_die.py flow/drc_release_1_1.csv

STAGES := synth floorplan global place report cts repair route eco finish gds pads-find pads-apply final \
	check-clocks check-cells check-scan-hold handoff check-handoff check-drc-die

.PHONY: FORCE
FORCE:

$(STAGES:%=$(STAMPS)/%.stamp): $(STAMPS)/%.stamp: FORCE
	+@python3 scripts/stage_stamp.py $@ $($*_inputs) \
		$(foreach name,$(STAMP_SETTINGS) $($*_settings),--setting '$(name)=$($(name))')

.PHONY: synth units floorplan global place image ci-flow clean

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
global: $(BUILD)/3_place_global.odb $(foreach mode,$(MODES),$(LOGS)/3_global_report_$(mode).log)
place: $(BUILD)/3_place.odb $(foreach mode,$(MODES),$(LOGS)/3_report_$(mode).log)

$(BUILD)/1_synth.v: $(STAMPS)/synth.stamp
	@mkdir -p $(LOGS)
	$(call run,RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl,$(LOGS)/1_synth.log)

# Cells per unit, each unit mapped as one module; for the synthesis record
units: $(STAMPS)/synth.stamp
	@mkdir -p $(LOGS)
	$(call run,RTL_FILES="$(RTL_FILES)" UNIT_COUNT=1 yosys -c flow/synth.tcl,$(LOGS)/1_synth_units.log)
	@grep -E '^=== |[0-9] cells$$' $(BUILD)/reports/synth_units.txt

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(STAMPS)/floorplan.stamp
	$(call run,$(OPENROAD) flow/floorplan.tcl,$(LOGS)/2_floorplan.log)

$(BUILD)/3_place_global.odb: $(BUILD)/2_floorplan.odb $(STAMPS)/global.stamp
	$(call run,$(OPENROAD) flow/global_place.tcl,$(LOGS)/3_place_global.log)

$(BUILD)/3_place.odb: $(BUILD)/3_place_global.odb $(STAMPS)/place.stamp
	$(call run,$(OPENROAD) flow/place.tcl,$(LOGS)/3_place.log)

# Timing of each mode: setup at SS, hold at FF, ideal clocks
$(LOGS)/3_global_report_%.log: $(BUILD)/3_place_global.odb $(STAMPS)/report.stamp
	$(call run,MODE=$* ODB=$< $(OPENROAD) flow/report.tcl,$@)

$(LOGS)/3_report_%.log: $(BUILD)/3_place.odb $(STAMPS)/report.stamp
	$(call run,MODE=$* ODB=$< $(OPENROAD) flow/report.tcl,$@)

# Picture of the placed layout for the run records
image: $(BUILD)/3_place.odb
	python3 flow/layout_image.py $(FLOW_HOME) $(BUILD)/3_place.def runs/place.png

# Back end: clock tree, routing, timing ECO and the final layout
.PHONY: cts route route-eco final image-route image-units

DESIGN := citron_bic
PYTHON_EXE ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

cts: $(BUILD)/4_cts.odb $(foreach mode,$(MODES),$(LOGS)/4_report_$(mode).log)
route: $(BUILD)/5_route.odb $(foreach mode,$(MODES),$(LOGS)/5_report_$(mode).log)
route-eco: $(BUILD)/5_eco.odb
final: $(BUILD)/6_final.odb $(BUILD)/6_final.v $(BUILD)/6_final.gds $(foreach mode,$(MODES),$(LOGS)/6_report_$(mode).log) \
	$(foreach mode,$(MODES),$(LOGS)/6_report_$(mode)_1100.log)

# The tree and repair in fast, then hold repair in shift, whose scan and reset paths fast does not time
$(BUILD)/4_cts_fast.odb: $(BUILD)/3_place.odb $(STAMPS)/cts.stamp
	$(call run,$(OPENROAD) flow/cts.tcl,$(LOGS)/4_cts.log)

$(BUILD)/4_cts.odb: $(BUILD)/4_cts_fast.odb $(STAMPS)/repair.stamp
	$(call run,MODE=shift IN=4_cts_fast.odb OUT=4_cts.odb $(OPENROAD) flow/repair.tcl,$(LOGS)/4_repair_shift.log)

$(BUILD)/5_route.odb: $(BUILD)/4_cts.odb $(STAMPS)/route.stamp
	$(call run,$(OPENROAD) flow/route.tcl,$(LOGS)/5_route.log)

# ECO rounds in fast, then in shift, each on the parasitics that the mode's report of its input extracted.
# Each passes the database on unchanged when nothing violates.
$(BUILD)/5_eco_fast.odb: $(BUILD)/5_route.odb $(LOGS)/5_report_fast.log $(STAMPS)/eco.stamp
	$(call run,MODE=fast IN=5_route.odb OUT=5_eco_fast.odb SPEF=$(BUILD)/reports/5_route_fast.spef \
		$(OPENROAD) flow/eco.tcl,$(LOGS)/5_eco_fast.log)

$(LOGS)/5_eco_fast_report_shift.log: $(BUILD)/5_eco_fast.odb $(STAMPS)/report.stamp
	$(call run,MODE=shift STAGE=route ODB=$< $(OPENROAD) flow/report.tcl,$@)

$(BUILD)/5_eco.odb: $(BUILD)/5_eco_fast.odb $(LOGS)/5_eco_fast_report_shift.log $(STAMPS)/eco.stamp
	$(call run,MODE=shift IN=5_eco_fast.odb OUT=5_eco.odb SPEF=$(BUILD)/reports/5_eco_fast_shift.spef \
		$(OPENROAD) flow/eco.tcl,$(LOGS)/5_eco_shift.log)

# Final stage: fill, the GDS of the filled layout, one-cut grid stacks where a routed M4 tip ends within 40 nm of
# the stack's M4 pad (design plan, M4 pads of the grid stacks), then the final database, DEF, netlist and GDS
$(BUILD)/6_filled.odb: $(BUILD)/5_eco.odb $(STAMPS)/finish.stamp
	$(call run,$(OPENROAD) flow/finish.tcl,$(LOGS)/6_finish.log)

# The DEF and the netlist are written after their database, so they are newer. They get rules of their own, not
# a grouped target, because GNU make 4.4 under -n does not pass a grouped target's update on to what depends
# on it, and a dry run would then hide every step after it.
$(BUILD)/6_filled.def: $(BUILD)/6_filled.odb
	@test -f $@ || { echo "no $@: written with $<"; exit 1; }

# The stacks are found on the GDS, since its M4 holds the router's patches that the database's wire paths lack
$(BUILD)/6_grid_pads.txt: $(BUILD)/6_filled.gds $(STAMPS)/pads-find.stamp
	$(call run,$(PYTHON_EXE) flow/grid_pads_find.py $< $@,$(LOGS)/6_grid_pads_find.log)
	@cat $(LOGS)/6_grid_pads_find.log

$(BUILD)/6_pads.odb: $(BUILD)/6_filled.odb $(BUILD)/6_grid_pads.txt $(STAMPS)/pads-apply.stamp
	$(call run,openroad -python -threads 1 -exit flow/grid_pads_apply.py $< $(BUILD)/6_grid_pads.txt $@,$(LOGS)/6_grid_pads_apply.log)
	@grep '^grid_pads_apply:' $(LOGS)/6_grid_pads_apply.log

$(BUILD)/6_final.odb: $(BUILD)/6_pads.odb $(STAMPS)/final.stamp
	$(call run,$(OPENROAD) flow/final.tcl,$(LOGS)/6_final.log)

$(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.odb
	@test -f $@ || { echo "no $@: written with $<"; exit 1; }

# KLayout reads the LEFs by paths relative to the DEF's folder, and a GDS streamed from elsewhere loses its
# vias with only a warning. The SRAMs have no GDS in the kit, so their cells stay empty.
$(BUILD)/objects/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(STAMPS)/gds.stamp
	@mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(KIT_LEFS) --reference-dir $(BUILD)

# GDS of the filled and of the final layout
$(BUILD)/6_%.gds: $(BUILD)/6_%.def $(BUILD)/objects/klayout.lyt $(STAMPS)/gds.stamp
	$(call run,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$< \
		-rd in_files="$(KIT_GDS)" -rd seal_file="" -rd layer_map="" -rd out_file=$(basename $@).part.gds \
		-rd tech_file=$(BUILD)/objects/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py,$(LOGS)/6_gds_$*.log)
	$(call run,$(PYTHON_EXE) flow/gds_vias.py $(basename $@).part.gds $<,$(LOGS)/6_gds_vias_$*.log)
	mv $(basename $@).part.gds $@

# Timing of each mode with propagated clocks: placement parasitics after the tree, extracted ones after routing
$(LOGS)/4_report_%.log: $(BUILD)/4_cts.odb $(STAMPS)/report.stamp
	$(call run,MODE=$* STAGE=cts ODB=$< $(OPENROAD) flow/report.tcl,$@)

$(LOGS)/5_report_%.log: $(BUILD)/5_route.odb $(STAMPS)/report.stamp
	$(call run,MODE=$* STAGE=route ODB=$< $(OPENROAD) flow/report.tcl,$@)

$(LOGS)/6_report_%.log: $(BUILD)/6_final.odb $(STAMPS)/report.stamp
	$(call run,MODE=$* STAGE=route ODB=$< $(OPENROAD) flow/report.tcl,$@)

# The final layout timed again at the 1,100 MHz grade (the flow's stage reports are at 1,200 MHz)
$(LOGS)/6_report_%_1100.log: $(BUILD)/6_final.odb $(STAMPS)/report.stamp
	$(call run,MODE=$* GRADE=1100 STAGE=route ODB=$< $(OPENROAD) flow/report.tcl,$@)

# Picture of the routed layout, and of the placement coloured by unit
image-route: $(BUILD)/6_final.def
	python3 flow/layout_image.py $(FLOW_HOME) $(BUILD)/6_final.def runs/route.png

image-units: $(BUILD)/3_place.def
	python3 flow/unit_image.py $(FLOW_HOME) $(BUILD)/3_place.def runs/place_units.png

# CI: the flow to global placement, its log and floorplan checks, and the early sign-off of both levels
ci-flow: global
	python3 scripts/check_flow_log.py global $(LOGS)
	$(call run,ODB=$(BUILD)/3_place_global.odb $(OPENROAD) scripts/check_floorplan.tcl,$(LOGS)/check_floorplan.log)
	@grep -E '^(PASS|FAIL)|check_floorplan:' $(LOGS)/check_floorplan.log
	signoff run signoff/citron_bic.toml --early $(BUILD)/3_place_global.odb | tee $(LOGS)/signoff_early.log
	@tail -1 $(LOGS)/signoff_early.log | grep -q '^SIGNOFF PARTIAL' || { echo "early sign-off did not reach PARTIAL"; exit 1; }
	signoff run signoff/citron_bic_1200.toml --early $(BUILD)/3_place_global.odb | tee $(LOGS)/signoff_early_1200.log
	@tail -1 $(LOGS)/signoff_early_1200.log | grep -q '^SIGNOFF PARTIAL' || { echo "early sign-off of citron_bic_1200 did not reach PARTIAL"; exit 1; }

clean:
	rm -rf $(BUILD)

# The test command of the README: the model, the control units' benches, the function checks of both levels of
# the sign-off and the flow through global placement
.PHONY: ci
ci:
	python3 model/check_model.py
	bash tb/unit/bic_control_units.sh
	python3 tb/unit/bic_coef_store_test.py
	bash tb/unit/bic_gating_units.sh
	bash tb/equivalence/run.sh
	python3 scripts/gen_twiddle_rom.py --check
	python3 scripts/gen_fitter_roms.py --check
	python3 scripts/gen_design_grade.py --check
	bash tests/stage_stamps.sh
	signoff run signoff/citron_bic.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci
	signoff run signoff/citron_bic_1200.toml --only lock,design,bench -j 8 --out build/signoff/ci_1200
	$(MAKE) ci-flow

# Project checks of the final layout, and the hand-off views
.PHONY: check-clocks check-cells handoff

# The project's checks read the final database and netlist unless ODB and NETLIST name others
ODB ?= $(BUILD)/6_final.odb
NETLIST ?= $(BUILD)/6_final.v
CHECK_LOGS := $(patsubst %/,%,$(dir $(ODB)))/logs

check-clocks: $(ODB) $(STAMPS)/check-clocks.stamp
	@mkdir -p $(CHECK_LOGS)
	$(call run,FLOW_BUILD=$(dir $(ODB)) ODB=$< $(OPENROAD) scripts/check_clock_tree.tcl,$(CHECK_LOGS)/check_clock_tree.log)
	@grep -E '^(PASS|FAIL|INFO) |^check_clock_tree:' $(CHECK_LOGS)/check_clock_tree.log

check-cells: $(ODB) $(BUILD)/1_synth.v $(STAMPS)/check-cells.stamp
	@mkdir -p $(CHECK_LOGS)
	$(call run,ODB=$< SYNTH=$(BUILD)/1_synth.v $(OPENROAD) scripts/check_cells.tcl,$(CHECK_LOGS)/check_cells.log)
	@grep -E '^(PASS|FAIL|INFO) |^check_cells:' $(CHECK_LOGS)/check_cells.log

handoff: $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(STAMPS)/handoff.stamp
	@mkdir -p $(LOGS)
	$(call run,$(OPENROAD) flow/handoff.tcl,$(LOGS)/handoff.log)
	@tail -16 $(LOGS)/handoff.log

# Checks of the hand-off views: the LEF against the GDS and the pin order, each Liberty view against the
# block's own timing in a session of its mode and corner, and the netlist, SPEF and SDC read by OpenSTA
# alone against the flow's report of each mode. make handoff empties the checks folder, so run it first,
# in a make call of its own.
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := fast slow fast_1200 slow_1200
HANDOFF_VIEWS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss tt ff,$(mode)_$(corner)))
.PHONY: check-handoff

$(HANDOFF)/citron_bic_%.lib:
	@echo "no $@: make handoff writes it"; exit 1

$(HANDOFF)/checks/%.txt: $(HANDOFF)/citron_bic_%.lib $(STAMPS)/check-handoff.stamp
	@mkdir -p $(dir $@)
	$(call run,MODE=$(subst _$(lastword $(subst _, ,$*)),,$*) CORNER=$(lastword $(subst _, ,$*)) OUT=$@ $(OPENROAD) \
		scripts/compare_views.tcl,$(HANDOFF)/checks/$*.log)

check-handoff: $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF)/checks/$(view).txt) $(LOGS)/6_report_fast.log \
		$(LOGS)/6_report_slow.log $(LOGS)/6_report_fast_1100.log $(LOGS)/6_report_slow_1100.log $(STAMPS)/check-handoff.stamp
	$(call run,$(PYTHON_EXE) scripts/check_handoff.py $(HANDOFF),$(HANDOFF)/checks/check_handoff.log)
	@grep -E '^(PASS|FAIL|INFO) |^check_handoff:' $(HANDOFF)/checks/check_handoff.log
	$(call run,python3 scripts/compare_views.py --sdc-folder $(HANDOFF) --table $(HANDOFF)/checks/compare_views.txt \
		$(foreach view,$(HANDOFF_VIEWS),$(HANDOFF)/citron_bic_$(view).lib=$(HANDOFF)/checks/$(view).txt),$(HANDOFF)/checks/compare_views.log)
	@tail -3 $(HANDOFF)/checks/compare_views.log
	$(call run,MODE=fast REPORT=$(LOGS)/6_report_fast_1100.log sta -no_init -exit scripts/read_views.tcl,$(HANDOFF)/checks/read_views_fast.log)
	$(call run,MODE=slow REPORT=$(LOGS)/6_report_slow_1100.log sta -no_init -exit scripts/read_views.tcl,$(HANDOFF)/checks/read_views_slow.log)
	$(call run,MODE=fast_1200 REPORT=$(LOGS)/6_report_fast.log sta -no_init -exit scripts/read_views.tcl,$(HANDOFF)/checks/read_views_fast_1200.log)
	$(call run,MODE=slow_1200 REPORT=$(LOGS)/6_report_slow.log sta -no_init -exit scripts/read_views.tcl,$(HANDOFF)/checks/read_views_slow_1200.log)
	@grep -hE '^(PASS|FAIL) |^read_views:' $(HANDOFF)/checks/read_views_*.log

# The kit's DRC deck over the whole die of the final GDS, in tiles of 25 um, one tile a core. It fails on any
# marker of V1.S.3, M4.S.3 or M4.S.4, the rules that our grid broke before, and on any rule that has no marker
# on the whole die of release 1.1 (flow/drc_release_1_1.csv). A rule with more markers than 1.1 is listed only,
# since a new routing moves the router's own markers.
DRC_THREADS ?= $(shell nproc)
.PHONY: check-drc-die check-drc-stock

check-drc-die: $(BUILD)/6_final.gds $(STAMPS)/check-drc-die.stamp
	@mkdir -p $(BUILD)/drc
	$(PYTHON_EXE) scripts/check_drc_die.py --out $(BUILD)/drc --name die --threads $(DRC_THREADS) \
		--against flow/drc_release_1_1.csv --rules-only --zero V1.S.3,M4.S.3,M4.S.4 --counts $(BUILD)/drc/counts.csv $<

# The report of check-drc-die judged again against the rules that the stock gcd breaks (record Whole-die DRC with
# the kit's deck, Stock baseline). Not part of make signoff, and it fails on every layout so far.
check-drc-stock:
	$(PYTHON_EXE) scripts/check_drc_die.py --out $(BUILD)/drc --name die --report-only

# Netlist simulations and the scan-input hold check of the final database (tb/netlist/README.rst)
NETSIM := build/netsim
.PHONY: sim-clock-switch sim-clock-switch-1200 sim-scan sim-xstate check-scan-hold

sim-clock-switch: $(NETLIST)
	NETLIST=$(NETLIST) ODB=$(ODB) NETSIM_BUILD=$(NETSIM) bash tb/netlist/run.sh clock_switch

# The same switches with clk_a at 417/417 ps, the phases of the 1,200 MHz grade
sim-clock-switch-1200: $(NETLIST)
	NETLIST=$(NETLIST) ODB=$(ODB) NETSIM_BUILD=$(NETSIM)/grade_1200 HALF_PS=417 bash tb/netlist/run.sh clock_switch

sim-scan: $(NETLIST)
	NETLIST=$(NETLIST) NETSIM_BUILD=$(NETSIM) bash tb/netlist/run.sh scan_shift

sim-xstate: $(NETLIST)
	NETLIST=$(NETLIST) NETSIM_BUILD=$(NETSIM) bash tb/netlist/run.sh xstate

check-scan-hold: $(ODB) $(STAMPS)/check-scan-hold.stamp
	@mkdir -p $(NETSIM)/sta
	$(call run,ODB=$(ODB) FLOW_BUILD=$(NETSIM)/sta FLOW_THREADS=2 $(OPENROAD) scripts/check_scan_hold.tcl,$(NETSIM)/check_scan_hold.log)
	@grep -E '^(PASS|FAIL)|check_scan_hold:' $(NETSIM)/check_scan_hold.log

# Whole sign-off of the final layout: the sign-off command for both speed grades (citron_bic at 1,100 MHz and
# citron_bic_1200) in every mode and corner, then the project's own checks and the whole-die DRC. Every check runs even after a failure; the summary names what failed, and so does
# the exit status. The run writes its figures to runs/signoff.csv.
SIGNOFF_FLAGS ?= --record
PROJECT_CHECKS := check-clocks check-cells check-scan-hold sim-clock-switch sim-clock-switch-1200 sim-scan sim-xstate \
	check-drc-die
.PHONY: signoff

# The checks are called through a name of their own, not $(MAKE). Make runs a recipe line that names $(MAKE)
# even under -n, so a dry run of this target would start the whole sign-off command.
CHECK_MAKE = $(MAKE)

signoff: final
	@mkdir -p $(LOGS)
	@failed=""; \
	signoff run signoff/citron_bic.toml -j 8 -D flow=$(BUILD) $(SIGNOFF_FLAGS) 2>&1 | tee $(LOGS)/signoff.log || failed="signoff"; \
	signoff run signoff/citron_bic_1200.toml -j 8 -D flow=$(BUILD) $(SIGNOFF_FLAGS) 2>&1 | tee $(LOGS)/signoff_1200.log \
		|| failed="$$failed signoff-1200"; \
	for check in $(PROJECT_CHECKS); do \
		$(CHECK_MAKE) --no-print-directory $$check > $(LOGS)/$$check.out 2>&1 || failed="$$failed $$check"; \
		tail -4 $(LOGS)/$$check.out; \
	done; \
	echo "project checks: $(PROJECT_CHECKS)"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed: $$failed"; exit 1; fi; \
	echo "make signoff: every check passed"
