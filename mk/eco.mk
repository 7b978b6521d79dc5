# Functional ECO on the released layout
# Each ECO is a patch eco/NAME.patch with its configuration signoff/batfish_pra_NAME.toml, run as
# make eco-gds ECO=NAME. With no patch in eco/ the targets below are not defined. eco/NAME.mk sets
# ECO_KIND to metal for a change made from the spare cells in metal only; a base-layer ECO adds,
# places and clocks new cells.

ECO ?= $(basename $(notdir $(firstword $(wildcard eco/*.patch))))
ifneq ($(ECO),)
ECO_BUILD := build/$(DESIGN)_$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_PATCH := eco/$(ECO).patch
ECO_CONFIG := signoff/$(DESIGN)_$(ECO).toml
ECO_KIND := base
-include eco/$(ECO).mk
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# Sources that the patch may touch, copied whole
ECO_COPIED := rtl macros tb model tests design.json
ECO_COPIED_FILES = $(shell find $(ECO_COPIED) -type f | sort)

# Slow-corner cells as synthesis reads them, then the SRAM views
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
  $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,$(MACROS),$(ECO_LIB_DIR)/$(macro).lib)

.PHONY: eco-source eco-synth eco-plan eco-route eco-gds eco-check eco-route-check eco-clock-check \
  eco-loop-report eco-scan-sim eco-equiv eco-function eco-sim eco-xcheck eco-model-check eco-signoff eco-handoff \
  eco-except eco-picture eco-spares-bad eco-ci eco-pin-check eco-gate-timing eco-power-report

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

ifeq ($(ECO_KIND),metal)
# Find the changed endpoints and the logic between reused nets
ECO_PLAN_DIR := $(ECO_BUILD)/plan
ECO_WIRE_MARGIN ?= 60
ECO_ANNEAL_STEPS ?= 200000

$(ECO_STAMPS)/cone.sum: $(ECO_BUILD)/1_synth.v $(BUILD)/6_final.gds FORCE
	$(call stamp,$< $(BUILD)/6_final.v flow/spare_eco.py flow/eco_cones.py)

$(ECO_PLAN_DIR)/cone.v: $(ECO_STAMPS)/cone.sum
	@mkdir -p $(ECO_PLAN_DIR) $(ECO_BUILD)/reports
	@echo "eco cone: $(ECO_BUILD)/1_synth.v against $(BUILD)/6_final.v"
	python3 flow/spare_eco.py cone --start $(BUILD)/6_final.v --synth $(ECO_BUILD)/1_synth.v --liberty $(ECO_LIBERTY) \
	  --verilog $@ --json $(ECO_PLAN_DIR)/cone.json --ends $(ECO_PLAN_DIR)/cone_ends.tcl

# Time the cone's ends in the start, for mapping and the spare choice
$(ECO_STAMPS)/times.sum: $(ECO_PLAN_DIR)/cone.v FORCE
	$(call stamp,$< $(ECO_PLAN_DIR)/cone_ends.tcl $(BUILD)/6_final.odb flow/metal_eco_times.tcl $(FLOW_COMMON))

$(ECO_PLAN_DIR)/cone.sdc: $(ECO_STAMPS)/times.sum
	cp $(BUILD)/6_final.odb $(ECO_BUILD)/5_start.odb
	ECO_ENDS=$(ECO_PLAN_DIR)/cone_ends.tcl ECO_SDC=$@ ECO_TIMES=$(ECO_PLAN_DIR)/cone_times.txt \
	  ECO_WIRE_MARGIN=$(ECO_WIRE_MARGIN) FLOW_BUILD=$(ECO_BUILD) $(call layout,flow/metal_eco_times.tcl,$(ECO_PLAN_DIR)/times.log)
	@grep "^metal eco times" $(ECO_PLAN_DIR)/times.log

# Map the cone onto the spare types
SPARE_TYPES = $(shell sed -n 's/^set spare_mix {\(.*\)}/\1/p' flow/settings.tcl | awk '{for (i = 1; i < NF; i += 2) if ($$i != "SDFHx1") print $$i}')

$(ECO_STAMPS)/map.sum: $(ECO_PLAN_DIR)/cone.sdc FORCE
	$(call stamp,$< $(ECO_PLAN_DIR)/cone.v tools/spare_synth.tcl flow/settings.tcl)

$(ECO_PLAN_DIR)/mapped.v: $(ECO_STAMPS)/map.sum
	@echo "eco map: onto $(SPARE_TYPES)"
	$(call map_spares,$(ECO_PLAN_DIR),$(ECO_PLAN_DIR)/cone.v,$(ECO_PLAN_DIR)/cone.sdc,$(SPARE_TYPES))

# Choose the spares and write the connections
$(ECO_STAMPS)/plan.sum: $(ECO_PLAN_DIR)/mapped.v FORCE
	$(call stamp,$< $(ECO_PLAN_DIR)/cone_times.txt $(BUILD)/6_final.def flow/spare_eco.py flow/settings.tcl)

$(ECO_BUILD)/plan.tcl: $(ECO_STAMPS)/plan.sum
	python3 flow/spare_eco.py place --cone $(ECO_PLAN_DIR)/cone.json --mapped $(ECO_PLAN_DIR)/mapped.v \
	  --times $(ECO_PLAN_DIR)/cone_times.txt --start $(BUILD)/6_final.v --def $(BUILD)/6_final.def --liberty $(ECO_LIBERTY) \
	  --settings flow/settings.tcl --prefix $(ECO) --steps $(ECO_ANNEAL_STEPS) --plan $@ \
	  --report $(ECO_BUILD)/reports/spare_eco.json --used $(ECO_BUILD)/spares_used.txt

# Rewire the start database and route the changed nets alone
$(ECO_STAMPS)/eco.sum: $(ECO_BUILD)/plan.tcl FORCE
	$(call stamp,$< $(BUILD)/6_final.odb $(BUILD)/6_final.def flow/metal_eco.tcl flow/eco_route.tcl flow/eco_splice.py \
	  flow/metal_eco_db.tcl $(FLOW_COMMON))

$(ECO_BUILD)/5_eco.odb: $(ECO_STAMPS)/eco.sum
	@echo "eco: $(ECO) in metal on $(BUILD)/6_final.odb"
	cp $(BUILD)/6_final.odb $(ECO_BUILD)/5_start.odb
	ECO_PLAN=$(ECO_BUILD)/plan.tcl FLOW_BUILD=$(ECO_BUILD) $(call layout,flow/metal_eco.tcl,$(ECO_BUILD)/5_connect.log)
	@grep "^metal eco" $(ECO_BUILD)/5_connect.log
	ECO_DEF_IN=$(ECO_BUILD)/5_connect.def ECO_NETS=$(ECO_BUILD)/5_connect.nets ECO_DEF_OUT=$(ECO_BUILD)/5_eco.def \
	  ECO_DEF_START=$(BUILD)/6_final.def FLOW_BUILD=$(ECO_BUILD) $(call layout,flow/eco_route.tcl,$(ECO_BUILD)/5_eco_route.log)
	@grep -E "^(eco_route: .*markers|eco_splice: PASS)" $(ECO_BUILD)/5_eco_route.log
	FLOW_BUILD=$(ECO_BUILD) $(call layout,flow/metal_eco_db.tcl,$(ECO_BUILD)/5_eco_db.log)

# Views and reports of the spliced layout, whose DEF is final as it stands
$(ECO_STAMPS)/finish.sum: $(ECO_BUILD)/5_eco.odb FORCE
	$(call stamp,$< $(ECO_BUILD)/5_eco.def flow/metal_eco_finish.tcl flow/merge_gds.py flow/report.tcl $(FLOW_COMMON))

$(ECO_BUILD)/6_final.gds: $(ECO_STAMPS)/finish.sum
	@echo "eco finish: $(DESIGN) $(ECO)"
	cp $(ECO_BUILD)/5_eco.def $(ECO_BUILD)/6_final.def
	ECO_PLAN=$(ECO_BUILD)/plan.tcl FLOW_BUILD=$(ECO_BUILD) $(call layout,flow/metal_eco_finish.tcl,$(ECO_BUILD)/6_final.log)
	@grep -E "^report: [a-z_]+ " $(ECO_BUILD)/6_final.log
	python3 flow/merge_gds.py $(ECO_BUILD)/6_final.def $@

else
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

endif

# The project's own checks on the ECO layout
# Each runs the release's target on the ECO folder; -o keeps make from rebuilding its inputs there.
ECO_KEEP := -o $(ECO_BUILD)/6_final.gds -o $(ECO_BUILD)/6_final.odb

ifeq ($(ECO_KIND),metal)
ECO_USED := $(ECO_BUILD)/spares_used.txt

# Floorplan, Vt mix and spares of the rewired layout, the spares against the ECO's own list
eco-check: $(ECO_BUILD)/6_final.gds
	python3 scripts/check_floorplan.py $(ECO_BUILD)/6_final.def --floorplan $(BUILD)/2_1_floorplan.def --settings flow/settings.tcl
	python3 scripts/vt_mix.py $(ECO_BUILD)/6_final.def
	python3 scripts/check_spares.py $(ECO_BUILD)/6_final.def --settings flow/settings.tcl --used $(ECO_USED)

# Router markers of the changed nets, final slack, and the spares against the list
eco-route-check: $(ECO_BUILD)/6_final.gds eco-spares-bad
	python3 scripts/check_route.py --build $(ECO_BUILD) --drc $(ECO_BUILD)/reports/eco_route_drc.rpt
	python3 scripts/vt_mix.py $(ECO_BUILD)/6_final.def
	python3 scripts/check_spares.py $(ECO_BUILD)/6_final.def --settings flow/settings.tcl --used $(ECO_USED)

# Run the spare check on a list without its first used spare, which it must reject
eco-spares-bad: $(ECO_BUILD)/6_final.gds
	@mkdir -p $(ECO_BUILD)/work
	@awk '$$1 == "spare" && !dropped { dropped = 1; next } { print }' $(ECO_USED) > $(ECO_BUILD)/work/spares_used_bad.txt
	@output=$$(python3 scripts/check_spares.py $(ECO_BUILD)/6_final.def --settings flow/settings.tcl \
	  --used $(ECO_BUILD)/work/spares_used_bad.txt); code=$$?; \
	echo "$$output" | grep -E "MISS|FAIL"; \
	if [ $$code -eq 1 ] && echo "$$output" | grep -q "MISS every unused spare"; then \
	  echo "eco-spares-bad: rejected as it must be"; \
	else \
	  echo "eco-spares-bad: FAIL, exit $$code on the damaged list"; \
	  exit 1; \
	fi

# Pins of the ECO's abstract against release 1.2's
ECO_PIN_REFERENCE := $(ECO_BUILD)/work/release12.pins

eco-pin-check: eco-handoff
	@mkdir -p $(ECO_BUILD)/work
	python3 scripts/check_pins.py write $(HANDOFF_DIR)/batfish_pra.lef --out $(ECO_PIN_REFERENCE)
	python3 scripts/check_pins.py check $(ECO_BUILD)/handoff/batfish_pra.lef --reference $(ECO_PIN_REFERENCE)

# Enable timing of the clock gates and the power breakdown of the ECO layout
eco-gate-timing: $(ECO_BUILD)/6_final.gds
	$(MAKE) --no-print-directory gate-timing BUILD=$(ECO_BUILD) $(ECO_KEEP)

ECO_SIGNOFF_OUT := build/signoff/$(DESIGN)_$(ECO)

eco-power-report:
	python3 scripts/power_report.py --power $(ECO_SIGNOFF_OUT)/power/instances.tsv --report $(ECO_SIGNOFF_OUT)/report.json \
	  --netlist $(ECO_BUILD)/6_final.v --def $(ECO_BUILD)/6_final.def --label 1.3 --json $(ECO_BUILD)/reports/power_report.json

# Picture of the changed nets and the spares, committed under runs/
eco-picture: $(ECO_BUILD)/6_final.gds
	python3 flow/eco_net_picture.py --start $(BUILD)/6_final.def --final $(ECO_BUILD)/6_final.def \
	  --nets $(ECO_BUILD)/5_connect.nets --used $(ECO_USED) --png runs/$(DESIGN)_$(ECO).png

else
# Picture of the cells that the ECO adds and removes, committed under runs/
eco-picture: $(ECO_BUILD)/6_final.gds
	python3 flow/eco_picture.py --start $(BUILD)/6_final.def --final $(ECO_BUILD)/6_final.def --png runs/$(DESIGN)_$(ECO).png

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

endif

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

# The sign-off's bench runs of the ECO's design description
ECO_DESIGN = $(shell python3 -c 'import tomllib; print(tomllib.load(open("$(ECO_CONFIG)", "rb"))["design"])')
ECO_BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(run.lstrip("+").replace(" +", ",") for run in json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]))')

# Random start states of the reset check on the patched RTL, at the minimum reset length
ECO_XCHECK_SEEDS := $(shell seq 1 30)

# The patched model against its cases, and the simulator's bench, unit benches and reset check on the patched RTL
eco-model-check: $(ECO_SRC)/applied
	cd $(ECO_SRC) && python3 tests/test_model.py

eco-sim: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory sim-bench sim-unit sim-xcheck SIM_DIR=$(ECO_BUILD)/sim \
	  SIM_RTL_FILES="$(ECO_RTL_FILES) $(sort $(wildcard macros/*.sv)) tests/unit/ICGx1_ASAP7_75t_R.sv" \
	  BENCH_FILES="$(ECO_SRC)/tb/pra_tb_pkg.sv $(ECO_SRC)/tb/batfish_pra_tb.sv" \
	  BENCH_RUNS="$(ECO_BENCH_RUNS)" XCHECK_FILES=$(ECO_SRC)/tests/xcheck/batfish_pra_xcheck_tb.sv \
	  XCHECK_RANDOM_SEEDS="$(ECO_XCHECK_SEEDS)"

# The reset check alone on the patched RTL, from every random start
eco-xcheck: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory sim-xcheck SIM_DIR=$(ECO_BUILD)/sim \
	  SIM_RTL_FILES="$(ECO_RTL_FILES) $(sort $(wildcard macros/*.sv)) tests/unit/ICGx1_ASAP7_75t_R.sv" \
	  XCHECK_FILES=$(ECO_SRC)/tests/xcheck/batfish_pra_xcheck_tb.sv XCHECK_STARTS=random \
	  XCHECK_RANDOM_SEEDS="$(ECO_XCHECK_SEEDS)"

# Hand-off views of the ECO layout
eco-handoff: $(ECO_BUILD)/6_final.gds
	$(MAKE) --no-print-directory handoff BUILD=$(ECO_BUILD) $(ECO_KEEP)

# The ECO in continuous integration: patched bench, layout, its checks, equivalence and the comparison
eco-ci: eco-model-check eco-function eco-gds eco-check eco-route-check eco-equiv compare compare-bad

# The ECO from a clean checkout, with its own checks and the whole sign-off
ifeq ($(ECO_KIND),metal)
eco-signoff: eco-gds eco-check eco-route-check eco-clock-check eco-loop-report eco-scan-sim eco-equiv eco-model-check eco-sim \
  eco-handoff eco-pin-check eco-gate-timing compare compare-bad
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco-power-report
else
eco-signoff: eco-gds eco-check eco-route-check eco-clock-check eco-loop-report eco-scan-sim eco-equiv eco-model-check eco-sim
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS)
endif

endif
