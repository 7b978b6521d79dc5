# batfish_pra build

# Level: release 1.4 (batfish_pra) by default, the four-lane derivative (batfish_pra_l4), or the
# four-lane derivative with 64-bit level banks (batfish_pra_l4_wide)
LEVEL ?= batfish_pra
LEVELS := batfish_pra batfish_pra_l4 batfish_pra_l4_wide
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL '$(LEVEL)' is none of $(LEVELS))
endif

# Both levels build the top module batfish_pra, each in its own folder
DESIGN := batfish_pra
BUILD := build/$(LEVEL)
STAMPS := $(BUILD)/stamps
export FLOW_BUILD := $(BUILD)
export FLOW_LEVEL := $(LEVEL)

# Design file, speed grades and flow settings of each level
# The derivative runs at 775.8 ps only, so its flow constraints take that grade. Release 1.4's
# flow keeps the constraints' default, the faster grade, which its one layout is closed at.
ifeq ($(LEVEL),batfish_pra_l4)
DESIGN_FILE := design_l4.json
GRADES := 1289
export PRA_GRADE := 1289
COLUMN_TRIAL := tests/floorplan/column_low.tcl
else ifeq ($(LEVEL),batfish_pra_l4_wide)
DESIGN_FILE := design_l4_wide.json
GRADES := 1289
export PRA_GRADE := 1289
COLUMN_TRIAL := tests/floorplan/column_wide.tcl
else
DESIGN_FILE := design.json
GRADES := 1289 1406
COLUMN_TRIAL := tests/floorplan/column_dense.tcl
endif
SETTINGS := flow/settings.tcl flow/$(LEVEL).tcl

# The level's macros, the one list that synthesis, the flow and the scripts take them from
MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["macros"]))')
ifeq ($(strip $(MACROS)),)
$(error no macros listed in $(DESIGN_FILE))
endif
export FLOW_MACROS := $(MACROS)

# Pass the design file's defines to synthesis, and stamp the file where it has some
SYNTH_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)")).get("defines", [])))')
ifneq ($(SYNTH_DEFINES),)
export SYNTH_DEFINES
endif
SYNTH_INPUTS := $(if $(SYNTH_DEFINES),$(DESIGN_FILE))

include tools/flow.mk
include tools/equiv.mk
include tools/eco.mk
include mk/scan.mk
include mk/clock.mk
include mk/loops.mk
include mk/handoff.mk
include mk/eco.mk
include mk/compare.mk
include mk/port.mk
include mk/unit_bad.mk

# RTL sources from the design file, else every file in rtl/ after the package
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(DESIGN_FILE)"))["files"] if f.startswith("rtl/")))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/pra_pkg.sv $(filter-out rtl/pra_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

SDC := constraints/batfish_pra.sdc
FLOW_COMMON := flow/setup.tcl $(SETTINGS) tools/flow.mk $(SDC)

# Pin table or pin order that the level's floorplan reads
PIN_INPUTS := $(shell sed -n 's/^set pin_\(table\|order\) //p' flow/$(LEVEL).tcl)

.PHONY: all synth floorplan place cts route eco gds check picture unit l4 wide FORCE
all: gds
.DEFAULT_GOAL := all

# Build the four-lane derivative, or run a target at its level, as in make l4-check
l4:
	$(MAKE) --no-print-directory LEVEL=batfish_pra_l4 gds
l4-%:
	$(MAKE) --no-print-directory LEVEL=batfish_pra_l4 $*

# Build the derivative with 64-bit level banks, or run a target at its level, as in make wide-check
wide:
	$(MAKE) --no-print-directory LEVEL=batfish_pra_l4_wide gds
wide-%:
	$(MAKE) --no-print-directory LEVEL=batfish_pra_l4_wide $*

# Simulator runs of the testbench
-include tools/sim.mk

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
gds: $(BUILD)/6_final.gds

# Stamp the content of a stage's inputs, touching the stamp only when it changes
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

$(STAMPS)/synth.sum: FORCE
	$(call stamp,tools/synth.tcl tools/flow.mk $(SDC) $(RTL_FILES) $(SYNTH_INPUTS))

$(STAMPS)/floorplan.sum: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl $(PIN_INPUTS) $(FLOW_COMMON))

$(STAMPS)/place.sum: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< flow/place.tcl flow/spares.tcl flow/scan.tcl flow/report.tcl $(FLOW_COMMON))

$(STAMPS)/cts.sum: $(BUILD)/3_place.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/scan.tcl flow/report.tcl $(FLOW_COMMON))

$(STAMPS)/route.sum: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$< flow/route.tcl tools/route_repair.tcl flow/report.tcl $(FLOW_COMMON))

$(STAMPS)/eco.sum: $(BUILD)/5_route.odb FORCE
	$(call stamp,$< $(BUILD)/reports/5_3_repair_drc.rpt flow/eco.tcl flow/report.tcl $(FLOW_COMMON))

$(STAMPS)/finish.sum: $(BUILD)/5_eco.odb FORCE
	$(call stamp,$< flow/finish.tcl flow/merge_gds.py flow/report.tcl $(FLOW_COMMON))

# Synthesis
$(BUILD)/1_synth.v: $(STAMPS)/synth.sum
	@echo "synth: $(LEVEL), top $(DESIGN) from $(words $(RTL_FILES)) files$(if $(SYNTH_DEFINES), with $(SYNTH_DEFINES))"
	@mkdir -p $(BUILD)
	$(call synthesize,$(DESIGN),$(BUILD),$(SDC),,$(RTL_FILES))
	@grep -E "^(cells|registers|area|worst slack)" $(BUILD)/1_synth.log

# Floorplan, scan swap and power grid
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	@echo "floorplan: $(LEVEL)"
	$(call layout,flow/floorplan.tcl,$(BUILD)/2_floorplan.log)
	@grep -E "^(floorplan|scan):" $(BUILD)/2_floorplan.log

# Global placement, chain stitching, repair and legalization
$(BUILD)/3_place.odb: $(STAMPS)/place.sum
	@echo "place: $(LEVEL)"
	$(call layout,flow/place.tcl,$(BUILD)/3_place.log)
	@grep -E "^(place|scan|report):" $(BUILD)/3_place.log

# Clock tree, port budgets against it, setup and hold repair
$(BUILD)/4_cts.odb: $(STAMPS)/cts.sum
	@echo "cts: $(LEVEL)"
	$(call layout,flow/cts.tcl,$(BUILD)/4_cts.log)
	@grep -E "^report: [a-z_]+ " $(BUILD)/4_cts.log

# Global routing, repair on its wires, detailed routing
$(BUILD)/5_route.odb: $(STAMPS)/route.sum
	@echo "route: $(LEVEL)"
	$(call layout,flow/route.tcl,$(BUILD)/5_route.log)
	@grep -E "^report: [a-z_]+ " $(BUILD)/5_route.log

# Move the cells that the router's markers name, and route their nets again
$(BUILD)/5_eco.odb: $(STAMPS)/eco.sum
	@echo "eco: $(LEVEL)"
	$(call layout,flow/eco.tcl,$(BUILD)/5_eco.log)
	@grep -E "^(eco:|report: [a-z_]+ )" $(BUILD)/5_eco.log

# Fill, final views and the GDS merge
$(BUILD)/6_final.gds: $(STAMPS)/finish.sum
	@echo "finish: $(LEVEL)"
	$(call layout,flow/finish.tcl,$(BUILD)/6_final.log)
	@grep -E "^report: [a-z_]+ " $(BUILD)/6_final.log
	python3 flow/merge_gds.py $(BUILD)/6_final.def $@

# Floorplan, scan and Vt checks on the placed design
check: $(BUILD)/3_place.odb
	python3 scripts/check_floorplan.py $(BUILD)/3_place.def --floorplan $(BUILD)/2_1_floorplan.def --settings flow/settings.tcl --level $(LEVEL)
	python3 scripts/vt_mix.py $(BUILD)/3_place.def
	python3 scripts/check_spares.py $(BUILD)/3_place.def --settings flow/settings.tcl --level $(LEVEL)

# Floorplan of the derivative without its ingress gap, whose centre-column check must stop it
# The trial runs in a folder of its own beside the level's netlist, so nothing of the level's build is written.
.PHONY: column-check-bad
column-check-bad: $(BUILD)/1_synth.v
	@mkdir -p $(BUILD)/column_bad
	@ln -sf ../1_synth.v $(BUILD)/column_bad/1_synth.v
	@echo "column-check-bad: floorplan with $(COLUMN_TRIAL), log $(BUILD)/column_bad/2_floorplan.log"
	@FLOW_BUILD=$(BUILD)/column_bad FLOW_TRIAL=$(COLUMN_TRIAL) \
	  $(call layout,flow/floorplan.tcl,$(BUILD)/column_bad/2_floorplan.log); code=$$?; \
	grep -E "^floorplan: (core|ingress|centre)|core too low" $(BUILD)/column_bad/2_floorplan.log; \
	if [ $$code -ne 0 ] && grep -q "floorplan: core too low for the centre column" $(BUILD)/column_bad/2_floorplan.log; then \
	  echo "column-check-bad: stopped as it must be"; \
	else \
	  echo "column-check-bad: FAIL, exit $$code on the core too low for the column"; \
	  exit 1; \
	fi

# Pictures of the placed design and of the routed layout with its clock, committed under runs/
picture: $(BUILD)/3_place.odb $(BUILD)/6_final.gds
	PICTURE_DEF=$(BUILD)/3_place.def PICTURE_PNG=runs/$(LEVEL)_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl > $(BUILD)/picture.log 2>&1
	PICTURE_DEF=$(BUILD)/6_final.def PICTURE_PNG=runs/$(LEVEL)_clock.png PICTURE_CLOCK=1 PICTURE_RESOLUTION=0.4 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl > $(BUILD)/picture_clock.log 2>&1
	python3 scripts/density_map.py $(BUILD)/6_final.def --png runs/$(LEVEL)_density.png \
	  --lef $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
	@echo "picture: runs/$(LEVEL)_placed.png, runs/$(LEVEL)_clock.png, runs/$(LEVEL)_density.png"

# Standard-cell area by unit, from a second synthesis that keeps each unit apart
# The kept borders stop optimization across units, so the table's total is reconciled to the flat netlist's.
UNIT_AREA_KEEP := pra_reset_tree pra_md_pipe pra_ingress pra_sequencer pra_recip pra_lane pra_residue pra_egress \
  $(if $(filter batfish_pra_l4 batfish_pra_l4_wide,$(LEVEL)),pra_lane_pair)
.PHONY: unit-area
unit-area: $(BUILD)/1_synth.v
	@mkdir -p $(BUILD)/unit_area $(BUILD)/reports
	SYNTH_KEEP="$(UNIT_AREA_KEEP)" $(call synthesize,$(DESIGN),$(BUILD)/unit_area,$(SDC),,$(RTL_FILES))
	python3 scripts/unit_area.py $(BUILD)/unit_area/1_synth.v --flat-total $(BUILD)/1_synth.v | tee $(BUILD)/reports/unit_area.txt

# Worst setup slack between the register groups of flow/timing_groups.txt, on the routed database at SS
TIMING_GROUPS_FILE ?= flow/timing_groups.txt
TIMING_GRADE ?= $(lastword $(GRADES))
.PHONY: group-timing
group-timing: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/reports
	PRA_GRADE=$(TIMING_GRADE) TIMING_CORNER=ss TIMING_OUT=$(BUILD)/reports/group_timing_$(TIMING_GRADE).txt \
	  TIMING_GROUPS="$$(grep -v '^#' $(TIMING_GROUPS_FILE))" $(call layout,flow/group_timing.tcl,$(BUILD)/reports/group_timing_$(TIMING_GRADE).log)
	@cat $(BUILD)/reports/group_timing_$(TIMING_GRADE).txt

# One unit alone at the clock period, for its own timing
UNIT ?= pra_lane
unit:
	@mkdir -p build/flow/$(UNIT)
	$(call synthesize,$(UNIT),build/flow/$(UNIT),,775.8,$(RTL_FILES))
	@grep -E "^(cells|registers|area|Note: \[FLOW-04[06]\])" build/flow/$(UNIT)/1_synth.log

# Continuous integration: function, the flow through detailed routing, and its checks, for every level
# The three levels' flows run side by side, each at its own pinned thread count, with a log of its own.
# Release 1.6's netlist and layouts are then held to their MD5s before the shared checks.
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_CONFIG_1406 := signoff/batfish_pra_1406.toml
SIGNOFF_FLAGS ?=
CI_LOG_DIR := build/ci
.PHONY: ci ci-level ci-shared model-check function early route-check signoff signoff-level
ci:
	@mkdir -p $(CI_LOG_DIR)
	@echo "ci: the three levels side by side, logs $(foreach level,$(LEVELS),$(CI_LOG_DIR)/$(level).log)"
	@pids=""; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level ci-level > $(CI_LOG_DIR)/$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; set -- $(LEVELS); \
	for pid in $$pids; do \
	  wait $$pid; code=$$?; \
	  grep -E "^(ci|synth|floorplan|place|cts|route|eco|finish|report|check_|equiv|scan|clock|loop|pin|column|SIGNOFF|PASS|FAIL|make)" \
	    $(CI_LOG_DIR)/$$1.log | sed "s/^/$$1: /"; \
	  echo "ci: $$1 exit $$code"; \
	  test $$code -eq 0 || status=1; \
	  shift; \
	done; \
	test $$status -eq 0
	$(MAKE) --no-print-directory release-check release-check-bad
	$(MAKE) --no-print-directory ci-shared
	@echo "ci: PASS"

# Checks of one level
ci-level: function gds early check route-check clock-check sram-timing sram-timing-bad loop-report equiv scan-sim sim-xcheck \
  sim-shift pin-check pin-check-bad column-check-bad
	@echo "ci: $(LEVEL) PASS"

# Checks that serve both levels
ci-shared: model-check sim-unit sim-unit-bad clock-check-bad loop-report-bad compare compare-bad port-check port-before port-check-bad \
  level-steps

# Release 1.6's netlists and routed layouts of the eight-lane and four-lane blocks, and release 1.7's of
# the wide-bank block, rebuilt byte for byte from this checkout
# Run it after the levels have built. The bad run checks a copy of the netlist with one line added.
RELEASE_SUMS := tests/release16/release16.md5 tests/release17/release17.md5
.PHONY: release-check release-check-bad
release-check:
	@echo "release-check: $(RELEASE_SUMS)"
	md5sum --check $(RELEASE_SUMS)
	@echo "release-check: PASS"

release-check-bad: build/batfish_pra/1_synth.v
	@mkdir -p build/release_bad/build/batfish_pra
	@cp build/batfish_pra/1_synth.v build/release_bad/build/batfish_pra/1_synth.v
	@echo "// changed" >> build/release_bad/build/batfish_pra/1_synth.v
	@if (cd build/release_bad && grep batfish_pra/1_synth.v $(CURDIR)/tests/release16/release16.md5 | md5sum --check); then \
	  echo "release-check-bad: FAIL, a changed netlist passed"; exit 1; \
	else \
	  echo "release-check-bad: the changed netlist failed as it must"; \
	fi

# Reset check from 30 random start states
.PHONY: xcheck-starts
xcheck-starts:
	$(MAKE) --no-print-directory sim-xcheck XCHECK_STARTS=random XCHECK_RANDOM_SEEDS="$(shell seq 1 30)"

# Write the cases of tests/cases/eco1 with the generator
.PHONY: cases
cases:
	python3 tests/gen_cases.py

model-check:
	python3 tests/test_model.py
	python3 model/lane_arith.py
	python3 tests/floorplan/test_die.py

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/function$(LEVEL:batfish_pra%=%)

early: $(BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def

route-check: $(BUILD)/6_final.gds
	python3 scripts/check_route.py --build $(BUILD)
	python3 scripts/vt_mix.py $(BUILD)/6_final.def
	python3 scripts/check_spares.py $(BUILD)/6_final.def --settings flow/settings.tcl --level $(LEVEL)

# Routed track usage over the allocation banks and the market-data band
.PHONY: route-usage
route-usage: $(BUILD)/6_final.gds
	python3 scripts/route_usage.py $(BUILD)/6_final.def --map M4 M6 --csv $(BUILD)/reports/route_usage.csv

# Full sign-off from a clean checkout: the three levels and their own checks, then the four configurations
# The levels build side by side, each at its own pinned thread count, with a log of its own. Each
# configuration records its figures into runs/signoff.csv, except in a release run, which compares them.
SIGNOFF_RECORD := $(if $(filter --release,$(SIGNOFF_FLAGS)),,--record)
signoff:
	@mkdir -p build/signoff_logs
	@pids=""; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level signoff-level > build/signoff_logs/$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; set -- $(LEVELS); \
	for pid in $$pids; do \
	  wait $$pid; code=$$?; \
	  tail -n 5 build/signoff_logs/$$1.log; \
	  echo "signoff: $$1 exit $$code"; \
	  test $$code -eq 0 || status=1; \
	  shift; \
	done; \
	test $$status -eq 0
	$(MAKE) --no-print-directory release-check release-check-bad
	$(MAKE) --no-print-directory ci-shared
	signoff run signoff/batfish_pra.toml $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS)
	signoff run $(SIGNOFF_CONFIG_1406) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS)
	signoff run signoff/batfish_pra_l4.toml $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS)
	signoff run signoff/batfish_pra_l4_wide.toml $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory power-report
	$(MAKE) --no-print-directory power-report SIGNOFF_OUT=build/signoff/$(DESIGN)_1406 POWER_LABEL=1.6-1406 \
	  POWER_LIMITS=signoff/batfish_pra_1406.limits.toml
	$(MAKE) --no-print-directory LEVEL=batfish_pra_l4 power-report
	$(MAKE) --no-print-directory LEVEL=batfish_pra_l4_wide power-report
	$(MAKE) --no-print-directory power-compare
	$(if $(ECO),$(MAKE) --no-print-directory eco-signoff)

# Builds and own checks of one level
signoff-level: gds check route-check route-usage clock-check sram-timing sram-timing-bad loop-report equiv scan-sim sim-xcheck \
  sim-shift xcheck-starts handoff pin-check pin-check-bad view-check-bad gate-timing column-check-bad
	@echo "signoff: $(LEVEL) builds and checks PASS"

# Power by group, unit, register and clock branch from the sign-off's per-instance power
# Each level's own sign-off, 775.8 ps, unless the rule names another
SIGNOFF_OUT ?= build/signoff/$(LEVEL)
POWER_LABEL_batfish_pra := 1.6-1289
POWER_LABEL_batfish_pra_l4 := 1.6-l4
POWER_LABEL_batfish_pra_l4_wide := 1.7-l4-wide
POWER_LABEL ?= $(POWER_LABEL_$(LEVEL))
POWER_LIMITS ?= signoff/$(LEVEL).limits.toml
.PHONY: power-report
power-report:
	python3 scripts/power_report.py --power $(SIGNOFF_OUT)/power/instances.tsv --report $(SIGNOFF_OUT)/report.json \
	  --netlist $(BUILD)/6_final.v --def $(BUILD)/6_final.def --label $(POWER_LABEL) --limits $(POWER_LIMITS) \
	  --json $(BUILD)/reports/power_report_$(POWER_LABEL).json

# The wide-bank block's breakdown beside the four-lane block's, with the SRAM views and the locked
# SRAM figures in rows of their own
.PHONY: power-compare
power-compare:
	@mkdir -p build/batfish_pra_l4_wide/reports
	python3 scripts/power_report.py --label 1.7-l4-wide --power build/signoff/batfish_pra_l4_wide/power/instances.tsv \
	  --report build/signoff/batfish_pra_l4_wide/report.json --netlist build/batfish_pra_l4_wide/6_final.v \
	  --def build/batfish_pra_l4_wide/6_final.def --limits signoff/batfish_pra_l4_wide.limits.toml \
	  --before-label 1.6-l4 --before-power build/signoff/batfish_pra_l4/power/instances.tsv \
	  --before-report build/signoff/batfish_pra_l4/report.json --before-netlist build/batfish_pra_l4/6_final.v \
	  --before-def build/batfish_pra_l4/6_final.def --before-limits signoff/batfish_pra_l4.limits.toml \
	  --json build/batfish_pra_l4_wide/reports/power_compare.json
