# Simulator runs of the testbench and the four-state reset check

SIM := poppy
SIM_THREADS ?= 2
SIM_DIR ?= build/bench/sim$(LEVEL:batfish_pra%=%)
SIM_PERIOD_NS ?= 0.7758

# design and bench sources
SIM_RTL_FILES ?= rtl/pra_pkg.sv $(filter-out rtl/pra_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard macros/*.sv)) \
  tests/unit/ICGx1_ASAP7_75t_R.sv
BENCH_TOP ?= batfish_pra_tb
BENCH_FILES ?= tb/pra_tb_pkg.sv tb/batfish_pra_tb.sv
BENCH_RUNS ?= test=directed test=random,seed=1 test=random,seed=2 test=random,seed=7 test=backpressure,seed=3 \
  test=backpressure,seed=8 test=mdbus,seed=4 test=reset,seed=5 test=reset,seed=9 test=residue,seed=9 test=passes test=cases \
  test=workload,seed=6
XCHECK_TOP ?= batfish_pra_xcheck_tb
XCHECK_FILES ?= tests/xcheck/batfish_pra_xcheck_tb.sv

# The level's defines, such as its lane count, go to every run
SIM_OPTIONS = --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/cache --seed 1 \
  $(addprefix -D ,$(SYNTH_DEFINES))

.PHONY: sim-bench sim-xcheck

# Run every bench entry; a run passes on exit 0 with BENCH PASS as its last line
sim-bench:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_RTL_FILES) $(BENCH_FILES) > $(SIM_DIR)/bench.f
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(SIM_DIR)/$$(printf '%s' "$$run" | tr / _).log; \
	  args=$$(printf '+%s' "$$run" | sed 's/,/ +/g'); \
	  echo "sim-bench: $$run"; \
	  $(SIM) sim -f $(SIM_DIR)/bench.f --top $(BENCH_TOP) $(SIM_OPTIONS) $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "sim-bench: $$run passed"; \
	  else \
	    grep -E 'ERROR|FAIL|rror' $$log | head -n 5; \
	    echo "sim-bench: $$run FAILED, exit $$code, log $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Reset check from four start states: unknown, all ones, all zeros and random
# The last three run the design in two states from that start, so they test
# that the reset clears every control register, while the first tests that no
# control output stays unknown. Each seed of XCHECK_RANDOM_SEEDS is a random
# start of its own, named random-SEED.
XCHECK_STARTS ?= four-state ones zeros random
XCHECK_RANDOM_SEEDS ?= 11
XCHECK_TWO_STATE := --two-state-module batfish_pra
XCHECK_RUNS = $(foreach start,$(XCHECK_STARTS),$(if $(filter random,$(start)),$(addprefix random-,$(XCHECK_RANDOM_SEEDS)),$(start)))

sim-xcheck:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_RTL_FILES) $(XCHECK_FILES) > $(SIM_DIR)/xcheck.f
	@status=0; \
	for start in $(XCHECK_RUNS); do \
	  log=$(SIM_DIR)/xcheck.$$start.log; \
	  case $$start in \
	    four-state) options="" ;; \
	    ones) options="--two-state=1 $(XCHECK_TWO_STATE)" ;; \
	    zeros) options="--two-state=0 $(XCHECK_TWO_STATE)" ;; \
	    random-*) options="--two-state=random:$${start#random-} $(XCHECK_TWO_STATE)" ;; \
	    *) echo "sim-xcheck: unknown start state $$start"; status=1; continue ;; \
	  esac; \
	  echo "sim-xcheck: $(XCHECK_TOP) from $$start $$options"; \
	  $(SIM) sim -f $(SIM_DIR)/xcheck.f --top $(XCHECK_TOP) $(SIM_OPTIONS) $$options +start=$$start \
	    +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && grep -qx 'XCHECK PASS' $$log && ! grep -qi 'error' $$log; then \
	    echo "sim-xcheck: $$start passed"; \
	  else \
	    grep -iE 'xcheck|error|scope' $$log | head -n 12; \
	    echo "sim-xcheck: $$start FAILED, exit $$code, log $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Unit benches; the fixed-width product is compared with the lane model's vectors
UNIT_BENCHES ?= pra_lane_tb pra_lane_pair_tb pra_md_pipe_tb pra_recip_tb pra_residue_tb pra_serial_div_tb pra_mul_fixed_tb pra_sequencer_tb
UNIT_VECTORS_SEED ?= 1

.PHONY: sim-unit
sim-unit:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_RTL_FILES) > $(SIM_DIR)/unit.f
	@python3 model/mul_fixed_vectors.py --seed $(UNIT_VECTORS_SEED) --out $(SIM_DIR)/mul_fixed.hex
	@status=0; \
	for bench in $(UNIT_BENCHES); do \
	  log=$(SIM_DIR)/$$bench.log; \
	  echo "sim-unit: $$bench"; \
	  $(SIM) sim -f $(SIM_DIR)/unit.f tests/unit/$$bench.sv --top $$bench $(SIM_OPTIONS) \
	    +vectors=$(SIM_DIR)/mul_fixed.hex > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && tail -n 1 $$log | grep -qw PASS && ! grep -qE '^ERROR|FAIL' $$log; then \
	    echo "sim-unit: $$bench passed"; \
	  else \
	    grep -E '^ERROR|FAIL' $$log | head -n 5; \
	    echo "sim-unit: $$bench FAILED, exit $$code, log $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# One bench run on a file list, seed and plusargs, for the make includes
# Arguments: file list, top, seed, plusargs, log, cache folder. The log goes to the
# output as well, and the simulator's exit code to the log's .exit file.
sim_run = { $(SIM) sim -f $(1) --top $(2) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(6) \
  --seed $(3) $(4) +period_ns=$(SIM_PERIOD_NS) 2>&1; echo $$? > $(5).exit; } | tee $(5)

# Steps of one level of the workload at both lane counts, as the plan tabulates them
.PHONY: level-steps
level-steps:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_RTL_FILES) $(BENCH_FILES) tests/cycles/level_steps_probe.sv > $(SIM_DIR)/steps.f
	@status=0; \
	for lanes in 8 4; do \
	  log=$(SIM_DIR)/level_steps_$$lanes.log; \
	  echo "level-steps: $$lanes lanes"; \
	  $(SIM) sim -f $(SIM_DIR)/steps.f --top $(BENCH_TOP) --top level_steps_probe $(SIM_OPTIONS) -D PRA_LANES=$$lanes \
	    +test=workload +seed=6 +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && grep -q 'LEVEL STEPS DONE' $$log && grep -q 'BENCH PASS' $$log; then \
	    grep 'level steps:' $$log | grep -vE 'row ([1-9]|[12][0-9]|30) (read|written)' | sed "s/^/level-steps: $$lanes lanes, /; s/level steps: //"; \
	  else \
	    echo "level-steps: $$lanes lanes FAILED, exit $$code, log $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Shift-mode bench: scan_en raised with the RTL's checks on, idle and in mid-traffic, then a reset
# A run passes on exit 0 with BENCH PASS as its last line, since a failed RTL check leaves the
# bench's own line at BENCH PASS and only the exit code shows it.
SHIFT_TOP := batfish_pra_shift_tb
SHIFT_SEEDS ?= 1 2 3
.PHONY: sim-shift
sim-shift:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_RTL_FILES) tb/pra_tb_pkg.sv tests/scan/batfish_pra_shift_tb.sv > $(SIM_DIR)/shift.f
	@status=0; \
	for seed in $(SHIFT_SEEDS); do \
	  log=$(SIM_DIR)/shift.$$seed.log; \
	  echo "sim-shift: $(SHIFT_TOP), seed $$seed"; \
	  $(SIM) sim -f $(SIM_DIR)/shift.f --top $(SHIFT_TOP) $(SIM_OPTIONS) +seed=$$seed +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -qE 'ERROR|BENCH FAIL' $$log; then \
	    echo "sim-shift: seed $$seed passed"; \
	  else \
	    grep -E 'ERROR|FAIL|Scope' $$log | head -n 6; \
	    echo "sim-shift: seed $$seed FAILED, exit $$code, log $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
