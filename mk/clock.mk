# Clock arrival checks

CLOCK_DIR ?= $(BUILD)/clock
CLOCK_CORNERS := ss tt ff

.PHONY: clock-check clock-check-bad gate-timing

# List the register clock arrivals, one session per corner, then check them
clock-check: $(BUILD)/6_final.gds
	@mkdir -p $(CLOCK_DIR)
	@rm -f $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/clock_$(corner).csv)
	@for corner in $(CLOCK_CORNERS); do \
	  echo "clock-check: $$corner, log $(CLOCK_DIR)/clock_$$corner.log"; \
	  FLOW_BUILD=$(BUILD) CLOCK_CORNER=$$corner CLOCK_DIR=$(CLOCK_DIR) \
	    $(call layout,flow/clock_report.tcl,$(CLOCK_DIR)/clock_$$corner.log) || exit 1; \
	  grep -E "^clock: " $(CLOCK_DIR)/clock_$$corner.log; \
	done
	python3 scripts/check_clock.py $(CLOCK_DIR)

# Run the check on a hand-made set with one port register 60 ps late, which it must reject
clock-check-bad:
	@output=$$(python3 scripts/check_clock.py tests/clock); code=$$?; \
	echo "$$output"; \
	if [ $$code -eq 1 ] && echo "$$output" | grep -q "FAIL.*port registers more than"; then \
	  echo "clock-check-bad: rejected as it must be"; \
	else \
	  echo "clock-check-bad: FAIL, exit $$code on the damaged set"; \
	  exit 1; \
	fi

# Enable setup slack of every clock gate at SS, its clones taken together
gate-timing: $(BUILD)/6_final.gds
	@mkdir -p $(CLOCK_DIR)
	FLOW_BUILD=$(BUILD) CLOCK_CORNER=ss CLOCK_DIR=$(CLOCK_DIR) $(call layout,flow/gate_timing.tcl,$(CLOCK_DIR)/gate_timing_ss.log)
	@grep -E "^gate: " $(CLOCK_DIR)/gate_timing_ss.log
	@tail -n +2 $(CLOCK_DIR)/gate_timing_ss.csv | sort -t, -k3 -g | head -n 12
