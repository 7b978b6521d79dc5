# Clock arrival checks

CLOCK_DIR ?= $(BUILD)/clock
CLOCK_CORNERS := ss tt ff

# Periods of the speed grades
# The port-skew bar is taken at the level's last and shortest period, which binds its one layout.
GRADE_PERIOD_1289 := 775.8
GRADE_PERIOD_1406 := 711.1
CLOCK_PERIOD_PS := $(GRADE_PERIOD_$(lastword $(GRADES)))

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
	python3 scripts/check_clock.py $(CLOCK_DIR) --period $(CLOCK_PERIOD_PS)

# Run the check on a hand-made set with one port register 60 ps late, which it must reject
clock-check-bad:
	@output=$$(python3 scripts/check_clock.py tests/clock --period $(CLOCK_PERIOD_PS)); code=$$?; \
	echo "$$output"; \
	if [ $$code -eq 1 ] && echo "$$output" | grep -q "FAIL.*port registers more than"; then \
	  echo "clock-check-bad: rejected as it must be"; \
	else \
	  echo "clock-check-bad: FAIL, exit $$code on the damaged set"; \
	  exit 1; \
	fi

# Enable setup slack of every clock gate at SS, its clones taken together, at each grade's period
gate-timing: $(BUILD)/6_final.gds
	@mkdir -p $(CLOCK_DIR)
	@for grade in $(GRADES); do \
	  echo "gate-timing: grade $$grade, log $(CLOCK_DIR)/gate_timing_ss_$$grade.log"; \
	  PRA_GRADE=$$grade FLOW_BUILD=$(BUILD) CLOCK_CORNER=ss CLOCK_DIR=$(CLOCK_DIR) \
	    $(call layout,flow/gate_timing.tcl,$(CLOCK_DIR)/gate_timing_ss_$$grade.log) || exit 1; \
	  grep -E "^gate: " $(CLOCK_DIR)/gate_timing_ss_$$grade.log; \
	  tail -n +2 $(CLOCK_DIR)/gate_timing_ss_$$grade.csv | sort -t, -k3 -g | head -n 12; \
	done
