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
	@$(STAMP) $@ $(BUILD_DIR)/placed.odb flow/cts.tcl flow/cts_repair.tcl flow/clock_tree.tcl flow/clock_report.tcl $(SETTINGS) $(CONSTRAINTS)

$(BUILD_DIR)/cts.inputs: $(BUILD_DIR)/placed.odb

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.inputs
	$(call openroad,flow/cts.tcl,$(BUILD_DIR)/cts.log)
	$(call openroad,flow/cts_repair.tcl,$(BUILD_DIR)/cts_repair.log)
	@grep -E "later than|^port registers" $(BUILD_DIR)/cts.log
	@grep -E "corner worst|^tns|hold buffers" $(BUILD_DIR)/cts_repair.log

$(BUILD_DIR)/balanced.inputs: FORCE
	@$(STAMP) $@ $(BUILD_DIR)/cts.odb flow/clock_balance.tcl flow/eco_clock.tcl $(SETTINGS) $(CONSTRAINTS)

$(BUILD_DIR)/global.inputs: FORCE
	@$(STAMP) $@ $(BUILD_DIR)/balanced.odb flow/global_route.tcl flow/sram_diodes.tcl $(SETTINGS) $(CONSTRAINTS)

$(BUILD_DIR)/routed.inputs: FORCE
	@$(STAMP) $@ $(BUILD_DIR)/global.odb flow/detail_route.tcl flow/sram_diodes.tcl $(SETTINGS) $(CONSTRAINTS)

$(BUILD_DIR)/balanced.inputs: $(BUILD_DIR)/cts.odb
$(BUILD_DIR)/global.inputs: $(BUILD_DIR)/balanced.odb
$(BUILD_DIR)/routed.inputs: $(BUILD_DIR)/global.odb

$(BUILD_DIR)/balanced.odb: $(BUILD_DIR)/balanced.inputs
	$(call openroad,flow/clock_balance.tcl,$(BUILD_DIR)/clock_balance.log)
	@grep -E "port registers|clock balance" $(BUILD_DIR)/clock_balance.log

$(BUILD_DIR)/global.odb: $(BUILD_DIR)/global.inputs
	$(call openroad,flow/global_route.tcl,$(BUILD_DIR)/global_route.log)
	@grep -E "corner worst|^tns|Total .*Overflow|antenna violations|Found .* net violations" $(BUILD_DIR)/global_route.log

$(BUILD_DIR)/routed.odb: $(BUILD_DIR)/routed.inputs
	$(call openroad,flow/detail_route.tcl,$(BUILD_DIR)/detail_route.log)
	@grep -E "route violations|antenna rounds|antenna nets left" $(BUILD_DIR)/detail_route.log

# Timing repair on the routed database, on parasitics extracted as sign-off extracts them
# Stepping B runs the same stage with its own constraints (ECO_SDC) and stage names (ECO_INPUT, ECO_STAGE),
# keeps every flop's size and leaves the clock tree alone.
ECO_INPUT ?= routed
ECO_STAGE ?= eco
ECO_SDC ?=
ECO_CLOCKS ?= 1
ECO_KEEP_FLOPS ?= 0
ECO_SCRIPTS := flow/eco.tcl flow/eco_report.tcl flow/eco_extract.tcl flow/eco_clock.tcl flow/sram_diodes.tcl flow/clock_hold.tcl
export ECO_INPUT ECO_STAGE ECO_SDC ECO_CLOCKS ECO_KEEP_FLOPS
eco: $(BUILD_DIR)/$(ECO_STAGE).odb

$(BUILD_DIR)/$(ECO_STAGE).inputs: FORCE
	@$(STAMP) $@ $(BUILD_DIR)/$(ECO_INPUT).odb $(ECO_SCRIPTS) $(SETTINGS) $(CONSTRAINTS) $(ECO_SDC)

$(BUILD_DIR)/$(ECO_STAGE).inputs: $(BUILD_DIR)/$(ECO_INPUT).odb

$(BUILD_DIR)/$(ECO_STAGE).odb: $(BUILD_DIR)/$(ECO_STAGE).inputs
	$(call openroad,flow/eco.tcl,$(BUILD_DIR)/$(ECO_STAGE).log)
	@grep -E "^eco:" $(BUILD_DIR)/$(ECO_STAGE).log

# Stepping A's final database comes from the repair stage
$(BUILD_DIR)/final.inputs: FORCE
	@$(STAMP) $@ $(BUILD_DIR)/eco.odb flow/final.tcl $(SETTINGS) $(CONSTRAINTS)

$(BUILD_DIR)/final.inputs: $(BUILD_DIR)/eco.odb

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.inputs
	FINAL_INPUT=eco $(call openroad,flow/final.tcl,$(BUILD_DIR)/final.log)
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
	@$(STAMP) $@ $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds flow/views.tcl scripts/write_mode_sdc.tcl $(SETTINGS) $(CONSTRAINTS)

$(BUILD_DIR)/views.inputs: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/handoff/mta.lef: $(BUILD_DIR)/views.inputs
	@mkdir -p $(BUILD_DIR)/handoff
	for corner in $(VIEW_CORNERS); do \
		CORNERS=$$corner $(OPENROAD) flow/views.tcl > $(BUILD_DIR)/views_$$corner.log 2>&1 \
			|| { tail -20 $(BUILD_DIR)/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
		MODE_SDC=constraints/mta_$$mode.sdc MODE_SDC_OUT=$(BUILD_DIR)/handoff/mta_$$mode.sdc \
			$(OPENROAD) scripts/write_mode_sdc.tcl > $(BUILD_DIR)/views_sdc_$$mode.log 2>&1 \
			|| { tail -20 $(BUILD_DIR)/views_sdc_$$mode.log; exit 1; }; \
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

# Survivor proofs, each against its expected verdict
# They run beside the flow in CI, on one core each.
.PHONY: proofs
proofs:
	tests/proofs/run_proofs.sh build/proofs

# Sign-off checks that need only the sources
# The long interval in the deadline run makes the mutant check the longest step of CI, so it runs beside the flow.
.PHONY: ci-sources
ci-sources:
	signoff run signoff/mta.toml --only lock,design,bench,coverage,mutants -j 8

# Continuous integration: the sign-off command on the sources, the flow through
# global placement with its checks and the survivor proofs, early sign-off on the
# placed database, and the floorplan, CI and strict antenna checks seen to fail on bad inputs
ci:
	$(MAKE) -j3 --output-sync=target ci-sources ci-flow proofs
	signoff run signoff/mta.toml --early $(BUILD_DIR)/placed.odb -j 8
	$(MAKE) check-floorplan-selftest ci-checks-selftest strict-antenna-selftest
	@echo "ci: 7 passed, 0 failed"

# Sign-off: the signoff command and the project's own checks on the final layout
# Every check runs, and the target fails at the end if any of them failed.
CHECK_DIR ?= build/scripts
CHECK_THREADS := 4
SIGNOFF_JOBS := 6
SCAN_DB ?= $(BUILD_DIR)/placed.odb
HOLD_DB ?= $(BUILD_DIR)/final.odb
GDS ?= $(BUILD_DIR)/final.gds
export PYTHON_EXE ?= python3

.PHONY: signoff signoff-a power-sources scan-flush reset-x hold-share topmetal2 strict-antenna can-gating-lockstep
.PHONY: signoff-selftest scan-flush-selftest reset-x-selftest hold-share-selftest topmetal2-selftest strict-antenna-selftest
.PHONY: can-gating-lockstep-selftest

# Supply feed points for static IR drop, written into signoff/mta.power.toml from the final database
power-sources: $(BUILD_DIR)/final.odb
	$(call openroad,flow/power_sources.tcl,$(BUILD_DIR)/power_sources.log)
	@grep "feed points" $(BUILD_DIR)/power_sources.log

# Both steppings run side by side once stepping A's final database exists, and each finishes even if the other fails.
signoff:
	@$(MAKE) --no-print-directory -j2 -k signoff-a signoff-b \
		|| { echo "sign-off failed, see the stepping verdicts above"; exit 1; }
	@echo "sign-off: no check failed in either stepping, see the signoff verdicts above"

# The release bars on both steppings' databases, after make signoff
# Nothing may be open, and the extra bench runs do not count. Each stepping keeps its own report folder.
.PHONY: signoff-release signoff-release-a signoff-release-b
signoff-release:
	@$(MAKE) --no-print-directory -j2 -k signoff-release-a signoff-release-b \
		|| { echo "release sign-off failed, see the stepping verdicts above"; exit 1; }
	@echo "release sign-off: both steppings passed the release bars"

signoff-release-a:
	signoff run signoff/mta.toml --release --out build/signoff/release_a -j $(SIGNOFF_JOBS)

signoff-release-b:
	signoff run signoff/mta_b.toml --release -D flow=$(BUILD_DIR) --out build/signoff/release_b -j $(SIGNOFF_JOBS)

signoff-a: final views power-sources
	@failed=""; mkdir -p $(CHECK_DIR); \
	$(MAKE) --no-print-directory strict-antenna GDS=$(BUILD_DIR)/final.gds ANTENNA_DB=$(BUILD_DIR)/final.odb \
		> $(CHECK_DIR)/strict_antenna.log 2>&1 & antenna=$$!; \
	signoff run signoff/mta.toml -j $(SIGNOFF_JOBS) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory scan-flush SCAN_DB=$(BUILD_DIR)/final.odb || failed="$$failed scan-flush"; \
	$(MAKE) --no-print-directory reset-x || failed="$$failed reset-x"; \
	$(MAKE) --no-print-directory hold-share HOLD_DB=$(BUILD_DIR)/final.odb || failed="$$failed hold-share"; \
	$(MAKE) --no-print-directory topmetal2 GDS=$(BUILD_DIR)/final.gds || failed="$$failed topmetal2"; \
	$(MAKE) --no-print-directory can-gating-lockstep > $(CHECK_DIR)/can_gating_lockstep.log 2>&1 || failed="$$failed can-gating-lockstep"; \
	tail -1 $(CHECK_DIR)/can_gating_lockstep.log; \
	$(MAKE) --no-print-directory power-breakdown > $(CHECK_DIR)/power_breakdown.log 2>&1 || failed="$$failed power-breakdown"; \
	grep -E "^(clock group|sequential group|POWER BREAKDOWN)" $(CHECK_DIR)/power_breakdown.log; \
	wait $$antenna || failed="$$failed strict-antenna"; grep -E "^(strict antenna|STRICT)" $(CHECK_DIR)/strict_antenna.log; \
	if [ -n "$$failed" ]; then echo "stepping A sign-off failed:$$failed"; exit 1; fi; \
	echo "stepping A sign-off: no check failed, see the signoff verdict above"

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

# CAN receivers with their clock gates against the receivers before the gates, in lockstep
# The check runs on the RTL, which both steppings share.
can-gating-lockstep:
	THREADS=$(CHECK_THREADS) scripts/can_gating_lockstep.sh $(abspath $(CHECK_DIR))/can_gating_lockstep

# Clock power breakdown at the typical corner on the workload's activity
# The parasitics, activity, port loads and reference totals come from the sign-off run of the same database.
POWER_RUN ?= build/signoff/mta
POWER_DB ?= $(BUILD_DIR)/final.odb
POWER_SPEF ?= $(POWER_RUN)/parasitics/typ_1p20V_25C.spef
POWER_ACTIVITY ?= $(POWER_RUN)/activity/activity.tcl
POWER_PORTS ?= $(POWER_RUN)/power/ports.sdc
POWER_REFERENCE ?= $(POWER_RUN)/report.json
POWER_SDC ?= constraints/mta_func.sdc
POWER_OUT ?= $(CHECK_DIR)/power_breakdown
POWER_TITLE ?= stepping A

.PHONY: power-breakdown power-breakdown-b

power-breakdown:
	@mkdir -p $(POWER_OUT)
	POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_PORTS=$(POWER_PORTS) \
		POWER_SDC="$(POWER_SDC)" POWER_OUT=$(POWER_OUT) \
		openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit flow/power_breakdown.tcl
	$(PYTHON_EXE) scripts/power_breakdown.py $(POWER_OUT) --reference $(POWER_REFERENCE) --title "$(POWER_TITLE)"

# Stepping B from its own sign-off run, with B's constraints for the clock search
power-breakdown-b:
	@$(MAKE) --no-print-directory power-breakdown POWER_RUN=$(POWER_RUN)_b POWER_DB=$(B_DIR)/final.odb \
		POWER_SDC="constraints/mta_func.sdc $(B_SDC)" POWER_OUT=$(CHECK_DIR)/b/power_breakdown POWER_TITLE="stepping B"

# No shape on TopMetal2
topmetal2:
	$(PYTHON_EXE) scripts/topmetal2.py $(GDS)

# Strict antenna deck on a final GDS, with the database it was streamed from
ANTENNA_DB ?= $(BUILD_DIR)/final.odb
strict-antenna:
	scripts/strict_antenna.sh $(GDS) $(ANTENNA_DB) $(CHECK_DIR)/strict_antenna

# Each check seen to fail on a bad input
signoff-selftest:
	@failed=""; \
	for check in scan-flush reset-x hold-share topmetal2 strict-antenna can-gating-lockstep; do \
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

strict-antenna-selftest: place
	scripts/strict_antenna_selftest.sh $(BUILD_DIR)/placed.odb $(CHECK_DIR)/selftest/strict_antenna

can-gating-lockstep-selftest:
	THREADS=$(CHECK_THREADS) scripts/can_gating_lockstep_selftest.sh $(abspath $(CHECK_DIR))/selftest/can_gating_lockstep

topmetal2-selftest:
	$(PYTHON_EXE) scripts/topmetal2_selftest.py $(CHECK_DIR)/selftest/topmetal2

# Stepping B: 60 ps of hold uncertainty and 0.8 ns transitions, by ECO on stepping A's final database
# The ECO runs in A's folder and saves its stage as b/eco, so that B's final stage and views run in b/ as A's do.
B_DIR := $(BUILD_DIR)/b
B_SDC := constraints/stepping_b.sdc

.PHONY: eco-b views-b signoff-b eco-changes eco-changes-selftest clock-wiring clock-wiring-selftest

eco-b: $(B_DIR)/final.gds

$(B_DIR)/eco.inputs: FORCE
	@$(STAMP) $@ $(BUILD_DIR)/final.odb $(ECO_SCRIPTS) $(SETTINGS) $(CONSTRAINTS) $(B_SDC)

$(B_DIR)/eco.inputs: $(BUILD_DIR)/final.odb

$(B_DIR)/eco.odb: $(B_DIR)/eco.inputs
	ECO_INPUT=final ECO_STAGE=b/eco ECO_SDC="constraints/mta_flow.sdc $(B_SDC)" ECO_CLOCKS=0 ECO_KEEP_FLOPS=1 \
		$(call openroad,flow/eco.tcl,$(B_DIR)/eco.log)
	@grep -E "^eco:" $(B_DIR)/eco.log

$(B_DIR)/final.inputs: FORCE
	@$(STAMP) $@ $(B_DIR)/eco.odb flow/final.tcl $(SETTINGS) $(CONSTRAINTS)

$(B_DIR)/final.inputs: $(B_DIR)/eco.odb

$(B_DIR)/final.odb: $(B_DIR)/final.inputs
	BUILD_DIR=$(B_DIR) FINAL_INPUT=eco $(call openroad,flow/final.tcl,$(B_DIR)/final.log)
	@grep -E "corner worst|^tns" $(B_DIR)/final.log

$(B_DIR)/final.gds: $(B_DIR)/final.odb flow/gds_check.py
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $(B_DIR)/klayout.lyt --lef-files $$(cat $(B_DIR)/lef_files.txt) \
		--reference-dir $(B_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map > $(B_DIR)/gds.log 2>&1
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(BLOCK) -rd in_def=$(B_DIR)/final.def -rd in_files="$$(cat $(B_DIR)/gds_files.txt)" \
		-rd seal_file= -rd out_file=$(B_DIR)/final.partial.gds -rd tech_file=$(B_DIR)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py >> $(B_DIR)/gds.log 2>&1 || (tail -20 $(B_DIR)/gds.log; exit 1)
	klayout -zz -rd gds=$(B_DIR)/final.partial.gds -r flow/gds_check.py > $(B_DIR)/gds_check.log 2>&1 \
		|| (cat $(B_DIR)/gds_check.log; exit 1)
	@tail -1 $(B_DIR)/gds_check.log
	mv $(B_DIR)/final.partial.gds $@

# Hand-off views of stepping B in its own folder, with B's constraints for the flow and each mode
views-b: $(B_DIR)/handoff/mta.lef

$(B_DIR)/views.inputs: FORCE
	@$(STAMP) $@ $(B_DIR)/final.odb $(B_DIR)/final.gds flow/views.tcl scripts/write_mode_sdc.tcl $(SETTINGS) $(CONSTRAINTS) $(B_SDC)

$(B_DIR)/views.inputs: $(B_DIR)/final.gds

$(B_DIR)/handoff/mta.lef: $(B_DIR)/views.inputs
	@mkdir -p $(B_DIR)/handoff
	for corner in $(VIEW_CORNERS); do \
		BUILD_DIR=$(B_DIR) CORNERS=$$corner $(OPENROAD) flow/views.tcl > $(B_DIR)/views_$$corner.log 2>&1 \
			|| { tail -20 $(B_DIR)/views_$$corner.log; exit 1; }; \
	done
	for mode in flow func shift; do \
		BUILD_DIR=$(B_DIR) MODE_SDC="constraints/mta_$$mode.sdc $(B_SDC)" MODE_SDC_OUT=$(B_DIR)/handoff/mta_$$mode.sdc \
			$(OPENROAD) scripts/write_mode_sdc.tcl > $(B_DIR)/views_sdc_$$mode.log 2>&1 \
			|| { tail -20 $(B_DIR)/views_sdc_$$mode.log; exit 1; }; \
	done
	mv $(B_DIR)/handoff/mta_flow.sdc $(B_DIR)/handoff/mta.sdc
	cp $(B_DIR)/final.gds $(B_DIR)/final.v $(B_DIR)/handoff/
	@ls $(B_DIR)/handoff

# Sign-off of stepping B: the signoff command and the own checks on B's layout
# Reset from an unknown start runs on the RTL, which B shares with A, and is repeated here so that B's list is whole.
signoff-b: views-b power-sources
	@failed=""; mkdir -p $(CHECK_DIR)/b; \
	$(MAKE) --no-print-directory strict-antenna GDS=$(B_DIR)/final.gds ANTENNA_DB=$(B_DIR)/final.odb CHECK_DIR=$(CHECK_DIR)/b \
		> $(CHECK_DIR)/b/strict_antenna.log 2>&1 & antenna=$$!; \
	signoff run signoff/mta_b.toml -D flow=$(BUILD_DIR) -j $(SIGNOFF_JOBS) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory eco-changes || failed="$$failed eco-changes"; \
	$(MAKE) --no-print-directory clock-wiring || failed="$$failed clock-wiring"; \
	$(MAKE) --no-print-directory hold-share HOLD_DB=$(B_DIR)/final.odb || failed="$$failed hold-share"; \
	$(MAKE) --no-print-directory scan-flush SCAN_DB=$(B_DIR)/final.odb CHECK_DIR=$(CHECK_DIR)/b || failed="$$failed scan-flush"; \
	$(MAKE) --no-print-directory reset-x CHECK_DIR=$(CHECK_DIR)/b || failed="$$failed reset-x"; \
	$(MAKE) --no-print-directory topmetal2 GDS=$(B_DIR)/final.gds || failed="$$failed topmetal2"; \
	$(MAKE) --no-print-directory power-breakdown-b > $(CHECK_DIR)/b/power_breakdown.log 2>&1 || failed="$$failed power-breakdown"; \
	grep -E "^(clock group|sequential group|POWER BREAKDOWN)" $(CHECK_DIR)/b/power_breakdown.log; \
	wait $$antenna || failed="$$failed strict-antenna"; grep -E "^(strict antenna|STRICT)" $(CHECK_DIR)/b/strict_antenna.log; \
	if [ -n "$$failed" ]; then echo "stepping B sign-off failed:$$failed"; exit 1; fi; \
	echo "stepping B sign-off: no check failed, see the signoff verdict above"

# Flops and SRAMs in place, and instances touched by the ECO within 5% of stepping A's
eco-changes:
	STEPPING_A_DB=$(BUILD_DIR)/final.odb STEPPING_B_DB=$(B_DIR)/final.odb \
		openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/eco_changes.tcl

eco-changes-selftest: $(BUILD_DIR)/final.odb
	THREADS=$(CHECK_THREADS) scripts/eco_changes_selftest.sh $(BUILD_DIR)/final.odb $(CHECK_DIR)/selftest/eco_changes

# Every clock net of stepping B with stepping A's pins and wiring
clock-wiring:
	STEPPING_A_DB=$(BUILD_DIR)/final.odb STEPPING_B_DB=$(B_DIR)/final.odb \
		openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/clock_wiring.tcl > $(CHECK_DIR)/b/clock_wiring.log 2>&1 \
		|| { grep -E "^(clock net|  [AB]:|CLOCK WIRING)" $(CHECK_DIR)/b/clock_wiring.log; exit 1; }
	@tail -1 $(CHECK_DIR)/b/clock_wiring.log

clock-wiring-selftest: $(BUILD_DIR)/final.odb
	THREADS=$(CHECK_THREADS) scripts/clock_wiring_selftest.sh $(BUILD_DIR)/final.odb $(CHECK_DIR)/selftest/clock_wiring

# Stepping B preview on stepping A's final database, for the run records
# Pins over 0.8 ns at the slow corner and hold endpoints that 60 ps of uncertainty breaks at the fast corner.
stepping-b-preview: $(BUILD_DIR)/final.odb
	for corner in slow fast; do \
		CORNERS=$$corner PREVIEW_DB=$(BUILD_DIR)/final.odb openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit \
			scripts/stepping_b_preview.tcl > $(BUILD_DIR)/preview_$$corner.log 2>&1 || { tail -20 $(BUILD_DIR)/preview_$$corner.log; exit 1; }; \
	done
	@grep -h PREVIEW $(BUILD_DIR)/preview_slow.log $(BUILD_DIR)/preview_fast.log

# Cell count per unit, for the size records
unit-cells: $(BUILD_DIR)/unit_cells.txt

$(BUILD_DIR)/unit_cells.txt: $(RTL_FILES) scripts/unit_cells.tcl flow/$(BLOCK)/settings.tcl
	@mkdir -p $(BUILD_DIR)
	yosys -c scripts/unit_cells.tcl > $(BUILD_DIR)/unit_cells.log 2>&1 || (tail -20 $(BUILD_DIR)/unit_cells.log; exit 1)

clean-flow:
	rm -rf $(BUILD_DIR)
