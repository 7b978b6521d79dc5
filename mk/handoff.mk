# Hand-off views

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_GRADES := $(GRADES)
HANDOFF_CORNERS := ss tt ff
PIN_ORDER := $(shell sed -n 's/^set pin_order //p' flow/$(LEVEL).tcl)
PIN_SWAPPED := in_data[43] in_data[51]

# Each level's pins keep release 1.4's edges, order along each edge and layers
pin_check = python3 scripts/check_pins.py placed $(BUILD)/6_final.def --order $(PIN_ORDER)

.PHONY: handoff pin-check pin-check-bad view-check-bad

# Time the ports under a mode's SDC and under its resolved copy, which must give the same slacks
# Arguments: mode, grade, corner, resolved SDC, Liberty view that goes with it, prefix of the work files
handoff_ports = \
  PRA_GRADE=$(2) HANDOFF_CORNER=$(3) PORT_SDC=constraints/batfish_pra_$(1).sdc PORT_SLACKS=$(6)_original.txt \
    PORT_FIGURES=$(6)_reference.txt openroad -exit -no_splash -threads $(THREADS) -log $(6)_original.log \
    scripts/port_timing.tcl > /dev/null && \
  python3 scripts/handoff_sdc.py resolve --sdc constraints/batfish_pra_$(1).sdc --mode $(1) --grade $(2) \
    --figures $(6)_reference.txt --liberty $(5).lib --out $(4) && \
  PRA_GRADE=$(2) HANDOFF_CORNER=$(3) PORT_SDC=$(4) PORT_SLACKS=$(6)_resolved.txt \
    openroad -exit -no_splash -threads $(THREADS) -log $(6)_resolved.log scripts/port_timing.tcl > /dev/null && \
  python3 scripts/handoff_sdc.py compare $(6)_original.txt $(6)_resolved.txt

# Write one Liberty view in a session of its own, add its derates and hold it to the timer
# Arguments: grade, corner, resolved SDC, view name, output folder, prefix of the work files
handoff_liberty = \
  PRA_GRADE=$(1) HANDOFF_STEP=liberty HANDOFF_CORNER=$(2) HANDOFF_SDC=$(3) HANDOFF_VIEW=$(4) \
    $(call layout,flow/handoff.tcl,$(6)_liberty.log) && \
  python3 scripts/view_derate.py apply $(HANDOFF_DIR)/work/$(4)_raw.lib --sdc $(HANDOFF_DIR)/work/$(4)_views.sdc \
    --out $(5)/$(4).lib && \
  python3 scripts/view_derate.py check $(5)/$(4).lib --sdc $(HANDOFF_DIR)/work/$(4)_views.sdc \
    --arrivals $(HANDOFF_DIR)/work/$(4)_arrivals.txt

# Write every view from the routed database, then check the LEF, the pins and the Liberty views
# The functional constraints take the grade from PRA_GRADE, so each grade gets its own SDCs and
# functional Liberty views, each written with the grade set. The shift constraints read no grade:
# they are resolved and their Liberty views written at both grades, and must come out the same
# before one copy of each is kept.
# The SDC of each view is resolved and compared in OpenROAD, the timer that sign-off runs.
# The Liberty views take their derates from scripts/view_derate.py, which holds them to the timer.
handoff: $(HANDOFF_DIR)/batfish_pra.lef loop-report
	cp $(BUILD)/6_final.gds $(HANDOFF_DIR)/batfish_pra.gds
	@for corner in $(HANDOFF_CORNERS); do \
	  for grade in $(HANDOFF_GRADES); do \
	    view=batfish_pra_$${grade}_$$corner; \
	    work=$(HANDOFF_DIR)/work/func_$${grade}_$$corner; \
	    echo "handoff: func, grade $$grade, $$corner, logs $${work}_*.log"; \
	    $(call handoff_ports,func,$$grade,$$corner,$(HANDOFF_DIR)/batfish_pra_func_$${grade}_$$corner.sdc,$${view},$${work}) \
	      || exit 1; \
	    echo "handoff: Liberty $$view.lib"; \
	    $(call handoff_liberty,$$grade,$$corner,$(HANDOFF_DIR)/batfish_pra_func_$${grade}_$$corner.sdc,$${view},$(HANDOFF_DIR),$${work}) \
	      || exit 1; \
	  done; \
	  view=batfish_pra_shift_$$corner; \
	  for grade in $(HANDOFF_GRADES); do \
	    work=$(HANDOFF_DIR)/work/shift_$${grade}_$$corner; \
	    echo "handoff: shift, grade $$grade, $$corner, logs $${work}_*.log"; \
	    $(call handoff_ports,shift,$$grade,$$corner,$${work}.sdc,$${view},$${work}) || exit 1; \
	    echo "handoff: Liberty $$view.lib at grade $$grade"; \
	    mkdir -p $${work}_view; \
	    $(call handoff_liberty,$$grade,$$corner,$${work}.sdc,$${view},$${work}_view,$${work}) || exit 1; \
	  done; \
	  first=$(HANDOFF_DIR)/work/shift_$(firstword $(HANDOFF_GRADES))_$$corner; \
	  for grade in $(HANDOFF_GRADES); do \
	    work=$(HANDOFF_DIR)/work/shift_$${grade}_$$corner; \
	    if ! cmp -s $$first.sdc $$work.sdc || ! cmp -s $${first}_view/$$view.lib $${work}_view/$$view.lib; then \
	      echo "handoff: FAIL, the shift SDC or Liberty view at $$corner differs between grades"; \
	      exit 1; \
	    fi; \
	  done; \
	  echo "handoff: shift SDC and Liberty view at $$corner the same at grades $(HANDOFF_GRADES)"; \
	  cp $$first.sdc $(HANDOFF_DIR)/batfish_pra_shift_$$corner.sdc; \
	  cp $${first}_view/$$view.lib $(HANDOFF_DIR)/$$view.lib; \
	done
	python3 scripts/check_lef.py $(HANDOFF_DIR)/batfish_pra.lef --netlist $(HANDOFF_DIR)/batfish_pra.v
	$(pin_check)
	python3 scripts/liberty_summary.py \
	  $(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/batfish_pra_$(grade)_$(corner).lib)) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/batfish_pra_shift_$(corner).lib)
	@ls -l $(HANDOFF_DIR)

# Write the abstract, parasitics and netlist, which are the same at every corner
$(HANDOFF_DIR)/batfish_pra.lef: $(BUILD)/6_final.gds
	@mkdir -p $(HANDOFF_DIR)/work
	HANDOFF_STEP=abstract HANDOFF_CORNER=tt $(call layout,flow/handoff.tcl,$(HANDOFF_DIR)/work/abstract.log)

# Hold the floorplan's pins to the level's pin order and the regions of its macros
pin-check: $(BUILD)/2_floorplan.odb
	python3 scripts/check_pins.py placed $(BUILD)/2_1_floorplan.def --order $(PIN_ORDER)

# Swap two neighbours on the north edge in a copy of the floorplan, which the check must reject
pin-check-bad: $(BUILD)/2_floorplan.odb
	@mkdir -p $(BUILD)/pins_bad
	@sed -e 's/^\(    - \)$(subst [,\[,$(subst ],\],$(word 1,$(PIN_SWAPPED)))) + NET [^ ]* /\1SWAPPED + NET SWAPPED /' \
	  -e 's/^\(    - \)$(subst [,\[,$(subst ],\],$(word 2,$(PIN_SWAPPED)))) + NET [^ ]* /\1$(word 1,$(PIN_SWAPPED)) + NET $(word 1,$(PIN_SWAPPED)) /' \
	  -e 's/^\(    - \)SWAPPED + NET SWAPPED /\1$(word 2,$(PIN_SWAPPED)) + NET $(word 2,$(PIN_SWAPPED)) /' \
	  $(BUILD)/2_1_floorplan.def > $(BUILD)/pins_bad/swapped.def
	@echo "pin-check-bad: $(PIN_SWAPPED) swapped in $(BUILD)/pins_bad/swapped.def"
	@output=$$(python3 scripts/check_pins.py placed $(BUILD)/pins_bad/swapped.def --order $(PIN_ORDER)); code=$$?; \
	echo "$$output"; \
	if [ $$code -eq 1 ] && echo "$$output" | grep -qF "north order differs from place"; then \
	  echo "pin-check-bad: rejected as it must be"; \
	else \
	  echo "pin-check-bad: FAIL, exit $$code on the swapped pins"; \
	  exit 1; \
	fi

# Hold the SS view of each grade as written, before its derates, to the timer, which the check must reject
view-check-bad: $(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_DIR)/work/batfish_pra_$(grade)_ss_raw.lib)
	@for grade in $(HANDOFF_GRADES); do \
	  view=$(HANDOFF_DIR)/work/batfish_pra_$${grade}_ss; \
	  output=$$(python3 scripts/view_derate.py check $${view}_raw.lib --sdc $${view}_views.sdc \
	    --arrivals $${view}_arrivals.txt); code=$$?; \
	  echo "$$output"; \
	  if [ $$code -eq 1 ] && echo "$$output" | grep -q "FAIL, [0-9]* arcs differ from the timer"; then \
	    echo "view-check-bad: grade $$grade rejected as it must be"; \
	  else \
	    echo "view-check-bad: FAIL, exit $$code on the grade $$grade view without derates"; \
	    exit 1; \
	  fi; \
	done
