# Hand-off views

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
PIN_REFERENCE := tests/cases/pins/release11.pins
PIN_MOVED := out_data[17]
PIN_SHIFT_UM := 0.768

.PHONY: handoff pin-check pin-check-bad view-check-bad

# Write every view from the routed database, then check the LEF, the pins and the Liberty views
# The SDC of each mode and corner is resolved and compared in OpenROAD, the timer that sign-off runs.
# The Liberty views take their derates from scripts/view_derate.py, which holds them to the timer.
handoff: $(HANDOFF_DIR)/batfish_pra.lef loop-report
	cp $(BUILD)/6_final.gds $(HANDOFF_DIR)/batfish_pra.gds
	@for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    work=$(HANDOFF_DIR)/work/$${mode}_$$corner; \
	    echo "handoff: $$mode at $$corner, logs $${work}_*.log"; \
	    HANDOFF_CORNER=$$corner PORT_SDC=constraints/batfish_pra_$$mode.sdc PORT_SLACKS=$${work}_original.txt \
	      PORT_FIGURES=$${work}_reference.txt openroad -exit -no_splash -threads $(THREADS) \
	      -log $${work}_original.log scripts/port_timing.tcl > /dev/null || exit 1; \
	    python3 scripts/handoff_sdc.py resolve --sdc constraints/batfish_pra_$$mode.sdc --mode $$mode \
	      --figures $${work}_reference.txt --out $(HANDOFF_DIR)/batfish_pra_$${mode}_$$corner.sdc || exit 1; \
	    HANDOFF_CORNER=$$corner PORT_SDC=$(HANDOFF_DIR)/batfish_pra_$${mode}_$$corner.sdc PORT_SLACKS=$${work}_resolved.txt \
	      openroad -exit -no_splash -threads $(THREADS) -log $${work}_resolved.log scripts/port_timing.tcl > /dev/null || exit 1; \
	    python3 scripts/handoff_sdc.py compare $${work}_original.txt $${work}_resolved.txt || exit 1; \
	    view=batfish_pra_$$corner; \
	    if [ $$mode != func ]; then view=batfish_pra_$${mode}_$$corner; fi; \
	    echo "handoff: Liberty $$view.lib"; \
	    HANDOFF_STEP=liberty HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	      $(call layout,flow/handoff.tcl,$${work}_liberty.log) || exit 1; \
	    python3 scripts/view_derate.py apply $(HANDOFF_DIR)/work/$${view}_raw.lib \
	      --sdc $(HANDOFF_DIR)/work/batfish_pra_$${mode}_$${corner}_views.sdc --out $(HANDOFF_DIR)/$$view.lib || exit 1; \
	    python3 scripts/view_derate.py check $(HANDOFF_DIR)/$$view.lib \
	      --sdc $(HANDOFF_DIR)/work/batfish_pra_$${mode}_$${corner}_views.sdc \
	      --arrivals $(HANDOFF_DIR)/work/$${view}_arrivals.txt || exit 1; \
	  done; \
	done
	python3 scripts/check_lef.py $(HANDOFF_DIR)/batfish_pra.lef --netlist $(HANDOFF_DIR)/batfish_pra.v
	python3 scripts/check_pins.py check $(HANDOFF_DIR)/batfish_pra.lef --reference $(PIN_REFERENCE)
	python3 scripts/liberty_summary.py $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/batfish_pra_$(corner).lib) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/batfish_pra_shift_$(corner).lib)
	@ls -l $(HANDOFF_DIR)

# Write the abstract, parasitics and netlist, which are the same at every corner
$(HANDOFF_DIR)/batfish_pra.lef: $(BUILD)/6_final.gds
	@mkdir -p $(HANDOFF_DIR)/work
	HANDOFF_STEP=abstract HANDOFF_CORNER=tt $(call layout,flow/handoff.tcl,$(HANDOFF_DIR)/work/abstract.log)

# Compare the hand-off LEF's pins with release 1.1's
pin-check: $(HANDOFF_DIR)/batfish_pra.lef
	python3 scripts/check_pins.py check $< --reference $(PIN_REFERENCE)

# Move one pin of a copy of the LEF along its edge, which the check must reject
pin-check-bad: $(HANDOFF_DIR)/batfish_pra.lef
	@mkdir -p $(HANDOFF_DIR)/work
	@awk -v pin='$(PIN_MOVED)' -v shift=$(PIN_SHIFT_UM) \
	  '$$1 == "PIN" && $$2 == pin { inside = 1 } inside && $$1 == "RECT" { $$2 += shift; $$4 += shift } \
	   $$1 == "END" && $$2 == pin { inside = 0 } { print }' $< > $(HANDOFF_DIR)/work/pin_moved.lef
	@echo "pin-check-bad: $(PIN_MOVED) moved by $(PIN_SHIFT_UM) um in $(HANDOFF_DIR)/work/pin_moved.lef"
	@output=$$(python3 scripts/check_pins.py check $(HANDOFF_DIR)/work/pin_moved.lef --reference $(PIN_REFERENCE)); code=$$?; \
	echo "$$output"; \
	if [ $$code -eq 1 ] && echo "$$output" | grep -qF "$(PIN_MOVED) moved by +$(PIN_SHIFT_UM),"; then \
	  echo "pin-check-bad: rejected as it must be"; \
	else \
	  echo "pin-check-bad: FAIL, exit $$code on the moved pin"; \
	  exit 1; \
	fi

# Hold the SS view as written, before its derates, to the timer, which the check must reject
view-check-bad: $(HANDOFF_DIR)/work/batfish_pra_ss_raw.lib
	@output=$$(python3 scripts/view_derate.py check $< --sdc $(HANDOFF_DIR)/work/batfish_pra_func_ss_views.sdc \
	  --arrivals $(HANDOFF_DIR)/work/batfish_pra_ss_arrivals.txt); code=$$?; \
	echo "$$output"; \
	if [ $$code -eq 1 ] && echo "$$output" | grep -q "FAIL, [0-9]* arcs differ from the timer"; then \
	  echo "view-check-bad: rejected as it must be"; \
	else \
	  echo "view-check-bad: FAIL, exit $$code on the view without derates"; \
	  exit 1; \
	fi
