# mta build

include flow/mta/config.mk

DESIGN_JSON ?= design.json
BUILD_DIR ?= build/flow

export FLOW_DIR := $(CURDIR)/flow
export BLOCK_DIR := $(CURDIR)/flow/$(BLOCK)
export BUILD_DIR := $(abspath $(BUILD_DIR))
export NUM_CORES

DESIGN_ROOT := $(dir $(abspath $(DESIGN_JSON)))
export RTL_FILES := $(addprefix $(DESIGN_ROOT),$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))

OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit
STAMP := flow/inputs.sh
SETTINGS := flow/$(BLOCK)/settings.tcl flow/$(BLOCK)/config.mk flow/setup.tcl
CONSTRAINTS := $(BLOCK_CONSTRAINTS)

# Run an OpenROAD script with its log, showing the end of the log on failure
openroad = $(OPENROAD) $(1) > $(2) 2>&1 || (tail -20 $(2); exit 1)

.PHONY: synth floorplan scan grid place ci-flow picture check-floorplan check-floorplan-selftest ci-checks-selftest clean-flow FORCE
FORCE:

# Synthesis
synth: $(BUILD_DIR)/synth.v

$(BUILD_DIR)/synth.inputs: FORCE
	@$(STAMP) $@ $(RTL_FILES) flow/synth.tcl flow/$(BLOCK)/settings.tcl

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.inputs
	yosys -c flow/synth.tcl > $(BUILD_DIR)/synth.log 2>&1 || (tail -20 $(BUILD_DIR)/synth.log; exit 1)
	@grep -E "cells$$|Chip area" $(BUILD_DIR)/synth_stat.txt

# Floorplan, scan replacement, power grid and global placement
floorplan: $(BUILD_DIR)/floorplan.odb
scan: $(BUILD_DIR)/scan.odb
grid: $(BUILD_DIR)/grid.odb
place: $(BUILD_DIR)/placed.odb

$(BUILD_DIR)/floorplan.inputs: FORCE
	@$(STAMP) $@ $(BUILD_DIR)/synth.v flow/floorplan.tcl $(SETTINGS) $(CONSTRAINTS)

$(BUILD_DIR)/scan.inputs: FORCE
	@$(STAMP) $@ $(BUILD_DIR)/floorplan.odb flow/scan.tcl $(SETTINGS) $(CONSTRAINTS)

$(BUILD_DIR)/grid.inputs: FORCE
	@$(STAMP) $@ $(BUILD_DIR)/scan.odb flow/grid.tcl $(SETTINGS)

$(BUILD_DIR)/placed.inputs: FORCE
	@$(STAMP) $@ $(BUILD_DIR)/grid.odb flow/place.tcl flow/stitch.tcl $(SETTINGS) $(CONSTRAINTS)

$(BUILD_DIR)/floorplan.inputs: $(BUILD_DIR)/synth.v
$(BUILD_DIR)/scan.inputs: $(BUILD_DIR)/floorplan.odb
$(BUILD_DIR)/grid.inputs: $(BUILD_DIR)/scan.odb
$(BUILD_DIR)/placed.inputs: $(BUILD_DIR)/grid.odb

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.inputs
	$(call openroad,flow/floorplan.tcl,$(BUILD_DIR)/floorplan.log)

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/scan.inputs
	$(call openroad,flow/scan.tcl,$(BUILD_DIR)/scan.log)

$(BUILD_DIR)/grid.odb: $(BUILD_DIR)/grid.inputs
	$(call openroad,flow/grid.tcl,$(BUILD_DIR)/grid.log)

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/placed.inputs
	$(call openroad,flow/place.tcl,$(BUILD_DIR)/place.log)
	$(call openroad,flow/timing_report.tcl,$(BUILD_DIR)/timing.log)
	@grep -E "worst (setup|hold) slack|^tns" $(BUILD_DIR)/timing.log

# CI: the flow through global placement and its checks
ci-flow: place picture
	$(OPENROAD) flow/ci_checks.tcl > $(BUILD_DIR)/ci.log 2>&1 || (grep -E "^CHECK|^  |passed," $(BUILD_DIR)/ci.log; exit 1)
	@grep -E "^CHECK|^FIGURE|passed," $(BUILD_DIR)/ci.log
	$(check_floorplan)

# Picture of the placed layout
picture: $(BUILD_DIR)/placed.png

$(BUILD_DIR)/placed.png: $(BUILD_DIR)/placed.odb flow/picture.py
	$(call openroad,flow/write_def.tcl,$(BUILD_DIR)/def.log)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py -rd def_file=$(BUILD_DIR)/placed.def -rd png=$@ > $(BUILD_DIR)/picture.log 2>&1

# Floorplan checks
check_floorplan = $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/check_floorplan.log 2>&1 \
	|| (grep -E "^CHECK|^  |passed," $(BUILD_DIR)/check_floorplan.log; exit 1); \
	grep -E "^CHECK|passed," $(BUILD_DIR)/check_floorplan.log

check-floorplan: place
	$(check_floorplan)

check-floorplan-selftest: place
	scripts/check_floorplan_selftest.sh

ci-checks-selftest: place
	scripts/ci_checks_selftest.sh

# Continuous integration: the sign-off command on the sources, the flow through
# global placement with its checks, early sign-off on the placed database, and
# the floorplan and CI checks seen to fail on bad inputs
ci:
	signoff run signoff/mta.toml --only lock,design,bench,mutants -j 8
	$(MAKE) ci-flow
	signoff run signoff/mta.toml --early $(BUILD_DIR)/placed.odb -j 8
	$(MAKE) check-floorplan-selftest ci-checks-selftest

# Cell count per unit, for the size records
unit-cells: $(BUILD_DIR)/unit_cells.txt

$(BUILD_DIR)/unit_cells.txt: $(RTL_FILES) scripts/unit_cells.tcl flow/$(BLOCK)/settings.tcl
	@mkdir -p $(BUILD_DIR)
	yosys -c scripts/unit_cells.tcl > $(BUILD_DIR)/unit_cells.log 2>&1 || (tail -20 $(BUILD_DIR)/unit_cells.log; exit 1)

clean-flow:
	rm -rf $(BUILD_DIR)
