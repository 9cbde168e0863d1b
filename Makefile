# Citron-BIC: synthesis to detailed placement, and the CI checks of the placed design

FLOW_BUILD ?= build/flow
BUILD := $(FLOW_BUILD)
export FLOW_BUILD
LOGS := $(BUILD)/logs
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/common.tcl constraints/fast.sdc constraints/slow.sdc constraints/shift.sdc
OPENROAD := openroad -no_init -exit
MODES := fast slow shift

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR ?= /tmp

# Runs a tool into its log; on failure, shows the log's end
run = $(1) > $(2) 2>&1 || { tail -40 $(2); echo "failed: see $(2)"; exit 1; }

.PHONY: synth units floorplan global place image ci-flow clean

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
global: $(BUILD)/3_place_global.odb $(foreach mode,$(MODES),$(LOGS)/3_global_report_$(mode).log)
place: $(BUILD)/3_place.odb $(foreach mode,$(MODES),$(LOGS)/3_report_$(mode).log)

$(BUILD)/1_synth.v: design.json $(RTL_FILES) flow/synth.tcl flow/setup.tcl
	@mkdir -p $(LOGS)
	$(call run,RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl,$(LOGS)/1_synth.log)

# Cells per unit, each unit mapped as one module; for the synthesis record
units: design.json $(RTL_FILES) flow/synth.tcl flow/setup.tcl
	@mkdir -p $(LOGS)
	$(call run,RTL_FILES="$(RTL_FILES)" UNIT_COUNT=1 yosys -c flow/synth.tcl,$(LOGS)/1_synth_units.log)
	@grep -E '^=== |[0-9] cells$$' $(BUILD)/reports/synth_units.txt

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
		flow/pdn.tcl flow/scan.tcl constraints/pin_order.cfg
	$(call run,$(OPENROAD) flow/floorplan.tcl,$(LOGS)/2_floorplan.log)

$(BUILD)/3_place_global.odb: $(BUILD)/2_floorplan.odb flow/global_place.tcl flow/scan.tcl $(SDC)
	$(call run,$(OPENROAD) flow/global_place.tcl,$(LOGS)/3_place_global.log)

$(BUILD)/3_place.odb: $(BUILD)/3_place_global.odb flow/place.tcl $(SDC)
	$(call run,$(OPENROAD) flow/place.tcl,$(LOGS)/3_place.log)

# Timing of each mode: setup at SS, hold at FF, ideal clocks
$(LOGS)/3_global_report_%.log: $(BUILD)/3_place_global.odb flow/report.tcl $(SDC)
	$(call run,MODE=$* ODB=$< $(OPENROAD) flow/report.tcl,$@)

$(LOGS)/3_report_%.log: $(BUILD)/3_place.odb flow/report.tcl $(SDC)
	$(call run,MODE=$* ODB=$< $(OPENROAD) flow/report.tcl,$@)

# Picture of the placed layout for the run records
image: $(BUILD)/3_place.odb
	python3 flow/layout_image.py $(FLOW_HOME) $(BUILD)/3_place.def runs/place.png

# CI: the flow to global placement, its log and floorplan checks, and the early sign-off
ci-flow: global
	python3 scripts/check_flow_log.py global $(LOGS)
	$(call run,ODB=$(BUILD)/3_place_global.odb $(OPENROAD) scripts/check_floorplan.tcl,$(LOGS)/check_floorplan.log)
	@grep -E '^(PASS|FAIL)|check_floorplan:' $(LOGS)/check_floorplan.log
	signoff run signoff/citron_bic.toml --early $(BUILD)/3_place_global.odb | tee $(LOGS)/signoff_early.log
	@tail -1 $(LOGS)/signoff_early.log | grep -q '^SIGNOFF PARTIAL' || { echo "early sign-off did not reach PARTIAL"; exit 1; }

clean:
	rm -rf $(BUILD)

# The test command of the README: the model, the control units' benches, the function checks of
# the sign-off and the flow through global placement
.PHONY: ci
ci:
	python3 model/check_model.py
	bash tb/unit/bic_control_units.sh
	python3 scripts/gen_twiddle_rom.py --check
	python3 scripts/gen_fitter_roms.py --check
	signoff run signoff/citron_bic.toml --only lock,design,bench,mutants -j 8 --out build/signoff/ci
	$(MAKE) ci-flow
