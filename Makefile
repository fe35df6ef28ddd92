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

.PHONY: synth floorplan scan grid place cts route eco final views ci-flow picture check-floorplan check-floorplan-selftest ci-checks-selftest clean-flow FORCE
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
	@$(STAMP) $@ $(BUILD_DIR)/grid.odb flow/place.tcl flow/stitch.tcl flow/regions.tcl $(SETTINGS) $(CONSTRAINTS)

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

# Clock trees with timing repair, routing, and the final database, netlist, DEF and GDS
cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/routed.odb
final: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.png $(BUILD_DIR)/final_units.png

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

$(BUILD_DIR)/cts.inputs: FORCE
	@$(STAMP) $@ $(BUILD_DIR)/placed.odb flow/cts.tcl flow/clock_report.tcl $(SETTINGS) $(CONSTRAINTS)

$(BUILD_DIR)/cts.inputs: $(BUILD_DIR)/placed.odb

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.inputs
	$(call openroad,flow/cts.tcl,$(BUILD_DIR)/cts.log)
	@grep -E "corner worst|^tns|hold buffers|later than" $(BUILD_DIR)/cts.log

$(BUILD_DIR)/global.inputs: FORCE
	@$(STAMP) $@ $(BUILD_DIR)/cts.odb flow/global_route.tcl $(SETTINGS) $(CONSTRAINTS)

$(BUILD_DIR)/routed.inputs: FORCE
	@$(STAMP) $@ $(BUILD_DIR)/global.odb flow/detail_route.tcl $(SETTINGS) $(CONSTRAINTS)

$(BUILD_DIR)/global.inputs: $(BUILD_DIR)/cts.odb
$(BUILD_DIR)/routed.inputs: $(BUILD_DIR)/global.odb

$(BUILD_DIR)/global.odb: $(BUILD_DIR)/global.inputs
	$(call openroad,flow/global_route.tcl,$(BUILD_DIR)/global_route.log)
	@grep -E "corner worst|^tns|Total .*Overflow|antenna violations|Found .* net violations" $(BUILD_DIR)/global_route.log

$(BUILD_DIR)/routed.odb: $(BUILD_DIR)/routed.inputs
	$(call openroad,flow/detail_route.tcl,$(BUILD_DIR)/detail_route.log)
	@grep -E "route violations|antenna rounds|antenna nets left" $(BUILD_DIR)/detail_route.log

# Timing repair on the routed database, outside the chain to the final database
# Its detailed routing stops with DRT-1010 (see runs/08), so the final database is built from the routed one.
eco: $(BUILD_DIR)/eco.odb

$(BUILD_DIR)/eco.inputs: FORCE
	@$(STAMP) $@ $(BUILD_DIR)/routed.odb flow/eco.tcl $(SETTINGS) $(CONSTRAINTS)

$(BUILD_DIR)/eco.inputs: $(BUILD_DIR)/routed.odb

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.inputs
	$(call openroad,flow/eco.tcl,$(BUILD_DIR)/eco.log)
	@grep -E "repair:|corner worst|^tns|nets to route|route violations|antenna nets left" $(BUILD_DIR)/eco.log

$(BUILD_DIR)/final.inputs: FORCE
	@$(STAMP) $@ $(BUILD_DIR)/routed.odb flow/final.tcl $(SETTINGS) $(CONSTRAINTS)

$(BUILD_DIR)/final.inputs: $(BUILD_DIR)/routed.odb

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.inputs
	$(call openroad,flow/final.tcl,$(BUILD_DIR)/final.log)
	@grep -E "corner worst|^tns" $(BUILD_DIR)/final.log

# Stream the GDS with the kit's cell and SRAM layouts, then check it
# The LEF paths in the generated technology count from the DEF's folder.
# The SRAM layouts leave their bit-cell kit cells empty, which the platform allows by this pattern.
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb flow/gds_check.py
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $(BUILD_DIR)/klayout.lyt --lef-files $$(cat $(BUILD_DIR)/lef_files.txt) \
		--reference-dir $(BUILD_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map > $(BUILD_DIR)/gds.log 2>&1
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(BLOCK) -rd in_def=$(BUILD_DIR)/final.def -rd in_files="$$(cat $(BUILD_DIR)/gds_files.txt)" \
		-rd seal_file= -rd out_file=$(BUILD_DIR)/final.partial.gds -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py >> $(BUILD_DIR)/gds.log 2>&1 || (tail -20 $(BUILD_DIR)/gds.log; exit 1)
	klayout -zz -rd gds=$(BUILD_DIR)/final.partial.gds -r flow/gds_check.py > $(BUILD_DIR)/gds_check.log 2>&1 \
		|| (cat $(BUILD_DIR)/gds_check.log; exit 1)
	@tail -1 $(BUILD_DIR)/gds_check.log
	mv $(BUILD_DIR)/final.partial.gds $@

# Picture of the routed layout
$(BUILD_DIR)/final.png: $(BUILD_DIR)/final.gds flow/picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py -rd def_file=$(BUILD_DIR)/final.def -rd png=$@ \
		> $(BUILD_DIR)/final_picture.log 2>&1 || (cat $(BUILD_DIR)/final_picture.log; exit 1)

# Hand-off views: GDS, LEF abstract, Liberty and SPEF at each corner, netlist and SDC
VIEW_CORNERS := $(shell sed -n "s/^set view_corners {\(.*\)}/\1/p" flow/$(BLOCK)/settings.tcl)
views: $(BUILD_DIR)/handoff/mta.lef

$(BUILD_DIR)/views.inputs: FORCE
	@$(STAMP) $@ $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds flow/views.tcl $(SETTINGS) $(CONSTRAINTS)

$(BUILD_DIR)/views.inputs: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/handoff/mta.lef: $(BUILD_DIR)/views.inputs
	@mkdir -p $(BUILD_DIR)/handoff
	for corner in $(VIEW_CORNERS); do \
		CORNERS=$$corner $(OPENROAD) flow/views.tcl > $(BUILD_DIR)/views_$$corner.log 2>&1 \
			|| { tail -20 $(BUILD_DIR)/views_$$corner.log; exit 1; }; \
	done
	cp $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.v $(BUILD_DIR)/handoff/
	@ls $(BUILD_DIR)/handoff

# CI: the flow through global placement and its checks
ci-flow: place picture
	$(OPENROAD) flow/ci_checks.tcl > $(BUILD_DIR)/ci.log 2>&1 || (grep -E "^CHECK|^  |passed," $(BUILD_DIR)/ci.log; exit 1)
	@grep -E "^CHECK|^FIGURE|passed," $(BUILD_DIR)/ci.log
	$(check_floorplan)

# Picture of the placed layout, and the map of cells by unit
picture: $(BUILD_DIR)/placed.png $(BUILD_DIR)/placed_units.png

$(BUILD_DIR)/%_units.png: $(BUILD_DIR)/%.odb flow/unit_map.tcl flow/unit_map.py
	STAGE=$* $(OPENROAD) flow/unit_map.tcl > $(BUILD_DIR)/$*_units.log 2>&1 || (tail -20 $(BUILD_DIR)/$*_units.log; exit 1)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/unit_map.py -rd boxes=$(BUILD_DIR)/$*_units.txt -rd png=$@ \
		>> $(BUILD_DIR)/$*_units.log 2>&1 || (tail -20 $(BUILD_DIR)/$*_units.log; exit 1)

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
	signoff run signoff/mta.toml --only lock,design,bench,coverage,mutants -j 8
	$(MAKE) ci-flow
	signoff run signoff/mta.toml --early $(BUILD_DIR)/placed.odb -j 8
	$(MAKE) check-floorplan-selftest ci-checks-selftest
	@echo "ci: 5 passed, 0 failed"

# Sign-off: the signoff command and the project's own checks on the final layout
# Every check runs, and the target fails at the end if any of them failed.
CHECK_DIR ?= build/scripts
CHECK_THREADS := 4
SCAN_DB ?= $(BUILD_DIR)/placed.odb
HOLD_DB ?= $(BUILD_DIR)/final.odb
GDS ?= $(BUILD_DIR)/final.gds
export PYTHON_EXE ?= python3

.PHONY: signoff power-sources scan-flush reset-x hold-share topmetal2
.PHONY: signoff-selftest scan-flush-selftest reset-x-selftest hold-share-selftest topmetal2-selftest

# Supply feed points for static IR drop, written into signoff/mta.power.toml from the final database
power-sources: $(BUILD_DIR)/final.odb
	$(call openroad,flow/power_sources.tcl,$(BUILD_DIR)/power_sources.log)
	@grep "feed points" $(BUILD_DIR)/power_sources.log

signoff: final views power-sources
	@failed=""; \
	signoff run signoff/mta.toml || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory scan-flush SCAN_DB=$(BUILD_DIR)/final.odb || failed="$$failed scan-flush"; \
	$(MAKE) --no-print-directory reset-x || failed="$$failed reset-x"; \
	$(MAKE) --no-print-directory hold-share HOLD_DB=$(BUILD_DIR)/final.odb || failed="$$failed hold-share"; \
	$(MAKE) --no-print-directory topmetal2 GDS=$(BUILD_DIR)/final.gds || failed="$$failed topmetal2"; \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi; \
	echo "sign-off: no check failed, see the signoff verdict above"

# Scan flush on a netlist written from SCAN_DB
scan-flush:
	THREADS=$(CHECK_THREADS) scripts/scan_flush.sh $(SCAN_DB) $(BUILD_DIR)/scan_chains.txt \
		$(CHECK_DIR)/scan_flush_$(basename $(notdir $(SCAN_DB)))

# Reset from an unknown start, on the RTL in Icarus
reset-x:
	scripts/reset_x.sh $(CHECK_DIR)/reset_x

# Hold buffer share after hold repair
hold-share:
	HOLD_DB=$(HOLD_DB) openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/hold_share.tcl

# No shape on TopMetal2
topmetal2:
	$(PYTHON_EXE) scripts/topmetal2.py $(GDS)

# Each check seen to fail on a bad input
signoff-selftest:
	@failed=""; \
	for check in scan-flush reset-x hold-share topmetal2; do \
		$(MAKE) --no-print-directory $$check-selftest || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "self-tests failed:$$failed"; exit 1; fi; \
	echo "self-tests passed: every check failed on its bad inputs"

scan-flush-selftest: place
	THREADS=$(CHECK_THREADS) scripts/scan_flush_selftest.sh $(BUILD_DIR)/placed.odb $(BUILD_DIR)/scan_chains.txt \
		$(CHECK_DIR)/selftest/scan_flush

reset-x-selftest:
	scripts/reset_x_selftest.sh $(CHECK_DIR)/selftest/reset_x

hold-share-selftest: place
	THREADS=$(CHECK_THREADS) scripts/hold_share_selftest.sh $(BUILD_DIR)/placed.odb $(CHECK_DIR)/selftest/hold_share

topmetal2-selftest:
	$(PYTHON_EXE) scripts/topmetal2_selftest.py $(CHECK_DIR)/selftest/topmetal2

# Cell count per unit, for the size records
unit-cells: $(BUILD_DIR)/unit_cells.txt

$(BUILD_DIR)/unit_cells.txt: $(RTL_FILES) scripts/unit_cells.tcl flow/$(BLOCK)/settings.tcl
	@mkdir -p $(BUILD_DIR)
	yosys -c scripts/unit_cells.tcl > $(BUILD_DIR)/unit_cells.log 2>&1 || (tail -20 $(BUILD_DIR)/unit_cells.log; exit 1)

clean-flow:
	rm -rf $(BUILD_DIR)
