# Loop timing reports

LOOP_DIR ?= $(BUILD)/handoff/loops
LOOP_BAD_DIR ?= $(BUILD)/loops_bad
LOOP_CORNERS := ss ff
LOOP_GRADES := $(GRADES)
LOOP_BAD_GRADE := $(lastword $(GRADES))
LOOP_REGISTERS := residue:u_residue.remaining:24 total:u_ingress.u_prefix_tree.level_total:24

.PHONY: loop-report loop-report-bad

# Report both loops, one session a corner, then check the reports
# The routed database is taken as it stands, so this target never starts the layout flow.
loop-report: $(BUILD)/6_final.odb
	@for grade in $(LOOP_GRADES); do \
	  dir=$(LOOP_DIR)/$$grade; \
	  mkdir -p $$dir; \
	  rm -f $$dir/*.rpt; \
	  for corner in $(LOOP_CORNERS); do \
	    echo "loop-report: grade $$grade, $$corner, log $$dir/loops_$$corner.log"; \
	    PRA_GRADE=$$grade FLOW_BUILD=$(BUILD) LOOP_CORNER=$$corner LOOP_DIR=$$dir LOOP_REGISTERS="$(LOOP_REGISTERS)" \
	      $(call layout,flow/loop_report.tcl,$$dir/loops_$$corner.log) || \
	      { grep -E "^(loop|Error)" $$dir/loops_$$corner.log; exit 1; }; \
	    grep -E "^loop: " $$dir/loops_$$corner.log; \
	  done; \
	  python3 scripts/check_loops.py $$dir || exit 1; \
	done

# Rename the residue register, which must leave the report without a path, then drop a section, which the check must reject
loop-report-bad: loop-report
	@rm -rf $(LOOP_BAD_DIR)
	@mkdir -p $(LOOP_BAD_DIR)/renamed $(LOOP_BAD_DIR)/cut
	@echo "loop-report-bad: residue register named u_residue.remainder, log $(LOOP_BAD_DIR)/renamed/loops_ss.log"
	@PRA_GRADE=$(LOOP_BAD_GRADE) FLOW_BUILD=$(BUILD) LOOP_CORNER=ss LOOP_DIR=$(LOOP_BAD_DIR)/renamed \
	  LOOP_REGISTERS="$(subst u_residue.remaining,u_residue.remainder,$(LOOP_REGISTERS))" \
	  $(call layout,flow/loop_report.tcl,$(LOOP_BAD_DIR)/renamed/loops_ss.log); code=$$?; \
	grep -E "^loop: " $(LOOP_BAD_DIR)/renamed/loops_ss.log; \
	if [ $$code -ne 0 ] && grep -q "^loop: FAIL, residue ss, no register matches u_residue.remainder" $(LOOP_BAD_DIR)/renamed/loops_ss.log; then \
	  echo "loop-report-bad: renamed register rejected as it must be"; \
	else \
	  echo "loop-report-bad: FAIL, exit $$code with the renamed register"; \
	  exit 1; \
	fi
	@cp $(LOOP_DIR)/$(LOOP_BAD_GRADE)/*.rpt $(LOOP_BAD_DIR)/cut/
	@sed -i '/^section: hold/,/^end of report/{/^end of report/!d}' $(LOOP_BAD_DIR)/cut/total_ff.rpt
	@output=$$(python3 scripts/check_loops.py $(LOOP_BAD_DIR)/cut); code=$$?; \
	echo "$$output" | grep -E "FAIL"; \
	if [ $$code -eq 1 ] && echo "$$output" | grep -q "FAIL .*total_ff.rpt: no section hold"; then \
	  echo "loop-report-bad: report without its hold section rejected as it must be"; \
	else \
	  echo "loop-report-bad: FAIL, exit $$code on the cut report"; \
	  exit 1; \
	fi
