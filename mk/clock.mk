# Clock arrival checks

CLOCK_DIR ?= $(BUILD)/clock
CLOCK_CORNERS := ss tt ff

# Periods of the speed grades
# The port-skew bar is taken at the level's last and shortest period, which binds its one layout.
GRADE_PERIOD_1289 := 775.8
GRADE_PERIOD_1406 := 711.1
CLOCK_PERIOD_PS := $(GRADE_PERIOD_$(lastword $(GRADES)))

.PHONY: clock-check clock-check-bad gate-timing sram-timing sram-timing-bad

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

# SRAM input setup and hold slack in both modes at SS and FF, the functional mode at each grade
# The view's 50 ps checks must read 55 ps under the SRAM derate. The shift mode has one period.
SRAM_CHECK_PS := 55.00
sram_timing = PRA_GRADE=$(3) FLOW_BUILD=$(BUILD) TIMING_MODE=$(1) TIMING_CORNER=$(2) SRAM_DIR=$(4) \
  SRAM_CHECK_PS=$(SRAM_CHECK_PS) $(call layout,flow/sram_timing.tcl,$(4)/sram_$(1)_$(2)_$(3).log)

sram-timing: $(BUILD)/6_final.gds
	@mkdir -p $(CLOCK_DIR)
	@for corner in ss ff; do \
	  for run in $(addprefix func:,$(GRADES)) shift:1289; do \
	    mode=$${run%:*}; grade=$${run#*:}; log=$(CLOCK_DIR)/sram_$${mode}_$${corner}_$$grade.log; \
	    echo "sram-timing: $$mode, $$corner, grade $$grade, log $$log"; \
	    $(call sram_timing,$${mode},$${corner},$${grade},$(CLOCK_DIR)) || { grep -E "^sram: " $$log; exit 1; }; \
	    grep -E "^sram: " $$log; \
	  done; \
	done

# Time one corner with the check derate taken off, which the check of the 55 ps must reject
SRAM_BAD_DIR := $(CLOCK_DIR)/sram_bad
sram-timing-bad: $(BUILD)/6_final.gds
	@mkdir -p $(SRAM_BAD_DIR)
	@log=$(SRAM_BAD_DIR)/sram_func_ff_$(lastword $(GRADES)).log; \
	SRAM_NO_CHECK_DERATE=1 $(call sram_timing,func,ff,$(lastword $(GRADES)),$(SRAM_BAD_DIR)); code=$$?; \
	grep -E "^sram: " $$log; \
	if [ $$code -ne 0 ] && grep -q "FAIL, library setup time 50.00 ps" $$log; then \
	  echo "sram-timing-bad: rejected as it must be"; \
	else \
	  echo "sram-timing-bad: FAIL, exit $$code without the check derate"; \
	  exit 1; \
	fi
