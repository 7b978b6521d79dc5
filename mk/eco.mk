# Functional ECO on the released layout
# Each ECO is a patch eco/NAME.patch with its configuration signoff/batfish_pra_NAME.toml, run as
# make eco-gds ECO=NAME. With no patch in eco/ the targets below are not defined.

ECO ?= $(basename $(notdir $(firstword $(wildcard eco/*.patch))))
ifneq ($(ECO),)
ECO_BUILD := build/$(DESIGN)_$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_PATCH := eco/$(ECO).patch
ECO_CONFIG := signoff/$(DESIGN)_$(ECO).toml
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# Sources that the patch may touch, copied whole
ECO_COPIED := rtl macros tb model tests design.json
ECO_COPIED_FILES = $(shell find $(ECO_COPIED) -type f | sort)

# Slow-corner cells as synthesis reads them, then the SRAM views
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
  $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,fakeram7_256x32 fakeram_256x128 fakeram7_64x256,$(ECO_LIB_DIR)/$(macro).lib)

.PHONY: eco-source eco-synth eco-plan eco-route eco-gds eco-check eco-route-check eco-clock-check \
  eco-loop-report eco-scan-sim eco-equiv eco-function eco-sim eco-model-check eco-signoff eco-handoff \
  eco-except eco-picture

eco-source: $(ECO_SRC)/applied
eco-synth: $(ECO_BUILD)/1_synth.v
eco-plan: $(ECO_BUILD)/plan.tcl
eco-route: $(ECO_BUILD)/5_eco.odb
eco-gds: $(ECO_BUILD)/6_final.gds

# Apply the patch to a fresh copy of the sources
$(ECO_STAMPS)/source.sum: FORCE
	@mkdir -p $(ECO_STAMPS)
	$(call stamp,$(ECO_PATCH) $(ECO_COPIED_FILES))

$(ECO_SRC)/applied: $(ECO_STAMPS)/source.sum
	@echo "eco: $(ECO_PATCH) applied to a copy in $(ECO_SRC)"
	@rm -rf $(ECO_SRC) $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	@cp -r --parents $(ECO_COPIED) $(ECO_SRC).new/
	@patch -p1 -s -d $(ECO_SRC).new --no-backup-if-mismatch -i $(abspath $(ECO_PATCH))
	@if find $(ECO_SRC).new -name '*.rej' | grep -q .; then echo "eco: FAIL, the patch left rejects"; exit 1; fi
	@touch $(ECO_SRC).new/applied
	@mv $(ECO_SRC).new $(ECO_SRC)

# Synthesize the patched RTL with the release's script and constraints
$(ECO_STAMPS)/synth.sum: $(ECO_SRC)/applied FORCE
	$(call stamp,tools/synth.tcl tools/flow.mk $(SDC) $(ECO_RTL_FILES))

$(ECO_BUILD)/1_synth.v: $(ECO_STAMPS)/synth.sum
	@echo "eco synth: $(DESIGN) from $(words $(ECO_RTL_FILES)) patched files"
	$(call synthesize,$(DESIGN),$(ECO_BUILD),$(SDC),,$(ECO_RTL_FILES))
	@grep -E "^(cells|registers|area)" $(ECO_BUILD)/1_synth.log

# Find the changed and new endpoints and the cells that the patch needs
$(ECO_STAMPS)/plan.sum: $(ECO_BUILD)/1_synth.v $(BUILD)/6_final.gds FORCE
	$(call stamp,$< $(BUILD)/6_final.v $(BUILD)/6_final.def flow/eco_cones.py)

$(ECO_BUILD)/plan.tcl: $(ECO_STAMPS)/plan.sum
	@mkdir -p $(ECO_BUILD)/reports
	@echo "eco plan: $(ECO_BUILD)/1_synth.v against $(BUILD)/6_final.v, $(words $(ECO_LIBERTY)) Liberty files"
	@python3 flow/eco_cones.py --start $(BUILD)/6_final.v --synth $(ECO_BUILD)/1_synth.v --def $(BUILD)/6_final.def \
	  --liberty $(ECO_LIBERTY) --prefix $(ECO) --plan $@ --report $(ECO_BUILD)/reports/eco_cones.json

# Patch the released routed database, place, clock, stitch and route
$(ECO_STAMPS)/eco.sum: $(ECO_BUILD)/plan.tcl FORCE
	$(call stamp,$< $(BUILD)/6_final.odb flow/functional_eco.tcl flow/scan.tcl flow/report.tcl $(FLOW_COMMON))

$(ECO_BUILD)/5_eco.odb: $(ECO_STAMPS)/eco.sum
	@echo "eco: $(ECO) on $(BUILD)/6_final.odb"
	cp $(BUILD)/6_final.odb $(ECO_BUILD)/5_start.odb
	ECO_PLAN=$(ECO_BUILD)/plan.tcl FLOW_BUILD=$(ECO_BUILD) $(call layout,flow/functional_eco.tcl,$(ECO_BUILD)/5_eco.log)
	@grep -E "^(eco: [0-9a-z]+ |report: [a-z_]+ )" $(ECO_BUILD)/5_eco.log

# Fill and the GDS, with the release's finishing script
$(ECO_STAMPS)/finish.sum: $(ECO_BUILD)/5_eco.odb FORCE
	$(call stamp,$< flow/finish.tcl flow/merge_gds.py flow/report.tcl $(FLOW_COMMON))

$(ECO_BUILD)/6_final.gds: $(ECO_STAMPS)/finish.sum
	@echo "eco finish: $(DESIGN) $(ECO)"
	FLOW_BUILD=$(ECO_BUILD) $(call layout,flow/finish.tcl,$(ECO_BUILD)/6_final.log)
	@grep -E "^report: [a-z_]+ " $(ECO_BUILD)/6_final.log
	python3 flow/merge_gds.py $(ECO_BUILD)/6_final.def $@

# The project's own checks on the ECO layout
# Each runs the release's target on the ECO folder; -o keeps make from rebuilding its inputs there.
ECO_KEEP := -o $(ECO_BUILD)/6_final.gds -o $(ECO_BUILD)/6_final.odb

eco-check: $(ECO_BUILD)/6_final.gds
	python3 scripts/check_floorplan.py $(ECO_BUILD)/5_eco.def --floorplan $(BUILD)/2_1_floorplan.def --settings flow/settings.tcl
	python3 scripts/vt_mix.py $(ECO_BUILD)/6_final.def

eco-route-check: $(ECO_BUILD)/6_final.gds
	python3 scripts/check_route.py --build $(ECO_BUILD)
	python3 scripts/vt_mix.py $(ECO_BUILD)/6_final.def
	python3 scripts/eco_except.py $(ECO_CONFIG) --build $(ECO_BUILD) --prefix $(ECO) --check

# Write the configuration's frozen.except list from the ECO stage's reports
eco-except: $(ECO_BUILD)/6_final.gds
	python3 scripts/eco_except.py $(ECO_CONFIG) --build $(ECO_BUILD) --prefix $(ECO)

eco-clock-check: $(ECO_BUILD)/6_final.gds
	$(MAKE) --no-print-directory clock-check BUILD=$(ECO_BUILD) $(ECO_KEEP)

eco-loop-report: $(ECO_BUILD)/6_final.gds
	$(MAKE) --no-print-directory loop-report BUILD=$(ECO_BUILD) $(ECO_KEEP)

eco-scan-sim: $(ECO_BUILD)/6_final.gds
	$(MAKE) --no-print-directory scan-sim BUILD=$(ECO_BUILD) SCAN_DIR=$(ECO_BUILD)/scan

eco-equiv: $(ECO_BUILD)/6_final.gds
	$(MAKE) --no-print-directory equiv BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" EQUIV_DIR=$(ECO_BUILD)/equiv

# The patched bench, coverage and mutants through the ECO configuration
eco-function: $(ECO_SRC)/applied
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/eco_function

# The sign-off's bench runs of the patched design description
ECO_BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(run.lstrip("+").replace(" +", ",") for run in json.load(open("$(ECO_SRC)/design.json"))["bench"]["plusargs"]))')

# The patched model against its cases, and the simulator's bench, unit benches and reset check on the patched RTL
eco-model-check: $(ECO_SRC)/applied
	cd $(ECO_SRC) && python3 tests/test_model.py

eco-sim: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory sim-bench sim-unit sim-xcheck SIM_DIR=$(ECO_BUILD)/sim \
	  SIM_RTL_FILES="$(ECO_RTL_FILES) $(sort $(wildcard macros/*.sv)) tests/unit/ICGx1_ASAP7_75t_R.sv" \
	  BENCH_FILES="$(ECO_SRC)/tb/pra_tb_pkg.sv $(ECO_SRC)/tb/batfish_pra_tb.sv" \
	  BENCH_RUNS="$(ECO_BENCH_RUNS)"

# Picture of the cells that the ECO adds and removes, committed under runs/
eco-picture: $(ECO_BUILD)/6_final.gds
	python3 flow/eco_picture.py --start $(BUILD)/6_final.def --final $(ECO_BUILD)/6_final.def --png runs/$(DESIGN)_$(ECO).png

# Hand-off views of the ECO layout
eco-handoff: $(ECO_BUILD)/6_final.gds
	$(MAKE) --no-print-directory handoff BUILD=$(ECO_BUILD) $(ECO_KEEP)

# Release 1.0 and the ECO from a clean checkout, each with its own checks and the whole sign-off
eco-signoff: eco-gds eco-check eco-route-check eco-clock-check eco-loop-report eco-scan-sim eco-equiv eco-model-check eco-sim
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS)

endif
