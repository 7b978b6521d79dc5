# Simulator runs of the testbench and the four-state reset check

SIM := poppy
SIM_THREADS ?= 2
SIM_DIR ?= build/bench/sim
SIM_PERIOD_NS ?= 0.7758

# design and bench sources
SIM_RTL_FILES ?= rtl/pra_pkg.sv $(filter-out rtl/pra_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard macros/*.sv)) \
  tests/unit/ICGx1_ASAP7_75t_R.sv
BENCH_TOP ?= batfish_pra_tb
BENCH_FILES ?= tb/pra_tb_pkg.sv tb/batfish_pra_tb.sv
BENCH_RUNS ?= test=directed test=random,seed=1 test=random,seed=2 test=random,seed=7 test=backpressure,seed=3 \
  test=backpressure,seed=8 test=mdbus,seed=4 test=reset,seed=5 test=reset,seed=9 test=passes test=cases \
  test=workload,seed=6
XCHECK_TOP ?= batfish_pra_xcheck_tb
XCHECK_FILES ?= tests/xcheck/batfish_pra_xcheck_tb.sv

SIM_OPTIONS = --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/cache --seed 1

.PHONY: sim-bench sim-xcheck

# Run every bench entry; a run passes on exit 0 with BENCH PASS as its last line
sim-bench:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_RTL_FILES) $(BENCH_FILES) > $(SIM_DIR)/bench.f
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(SIM_DIR)/$$run.log; \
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

# Four-state run from power-up; fails on any unknown control output or answer field
sim-xcheck:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_RTL_FILES) $(XCHECK_FILES) > $(SIM_DIR)/xcheck.f
	@echo "sim-xcheck: $(XCHECK_TOP)"
	@$(SIM) sim -f $(SIM_DIR)/xcheck.f --top $(XCHECK_TOP) $(SIM_OPTIONS) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/xcheck.log 2>&1; \
	code=$$?; \
	if [ $$code -eq 0 ] && grep -qx 'XCHECK PASS' $(SIM_DIR)/xcheck.log; then \
	  echo "sim-xcheck: passed"; \
	else \
	  grep -E 'XCHECK|rror' $(SIM_DIR)/xcheck.log | head -n 10; \
	  echo "sim-xcheck: FAILED, exit $$code, log $(SIM_DIR)/xcheck.log"; \
	  exit 1; \
	fi
