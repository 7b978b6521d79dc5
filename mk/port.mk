# Port figures of each block against the interface

PORT_DIR := build/port
PORT_TOP := batfish_pra_port_tb
PORT_SHARED = $(sort $(wildcard macros/*.sv)) tests/unit/ICGx1_ASAP7_75t_R.sv tests/port/batfish_pra_port_tb.sv
PORT_DOC := doc/interface.rst

# Sources and defines of each block, from its design file
port_design_files = $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(1)"))["files"] if f.startswith("rtl/")))')
port_design_defines = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)")).get("defines", [])))')
PORT_FILES := $(call port_design_files,design.json)
PORT_DEFINES := $(call port_design_defines,design.json)
PORT_L4_FILES := $(call port_design_files,design_l4.json)
PORT_L4_DEFINES := $(call port_design_defines,design_l4.json)
PORT_WIDE_FILES := $(call port_design_files,design_l4_wide.json)
PORT_WIDE_DEFINES := $(call port_design_defines,design_l4_wide.json)

# Expected figures, one column of the interface's table as plusargs
# The columns are release 1.4 and rtl/ of batfish_pra, then release 1.5 and
# rtl/ of batfish_pra_l4. Each row is found by the start of its first cell.
PORT_EXPECT = python3 -c 'import re, sys; \
  text = open("$(PORT_DOC)").read(); \
  column = int(sys.argv[1]); \
  rows = [("configurations", "Configuration packets accepted"), ("levels", "Level packets of 256 orders accepted"), \
    ("packet_cycles", "Cycles of a fill packet of 256 orders"), ("answer_cycles", "Cycles from one answer to the next")]; \
  found = [(name, re.search(r"^ *\* - " + re.escape(label) + r".*\n(?: +- .*\n){" + str(column - 1) + r"} +- (\d+)\s*$$", text, re.M)) \
    for name, label in rows]; \
  missing = [name for name, match in found if not match]; \
  sys.exit("port: FAIL, no figure for " + ", ".join(missing) + " in column " + str(column) + " of $(PORT_DOC)") if missing \
    else print(" ".join(f"+expect_{name}={match.group(1)}" for name, match in found))'

# Faults that the test must catch, each a replacement in rtl/, and the line that each must give
PORT_PLANT_ring := pra_ingress.sv "< RING_POINTER_W'(RING_DEPTH);" "< RING_POINTER_W'(RING_DEPTH - 1);"
PORT_PLANT_queue := pra_egress.sv "+ 3'(bank_return) < 3'(FIFO_DEPTH);" "+ 3'(bank_return) < 3'(FIFO_DEPTH - 1);"
PORT_CAUGHT_ring := configuration packets accepted with egress stalled: [0-9]*, expected [0-9]*
PORT_CAUGHT_queue := cycles of a 33-beat fill packet: [0-9]*, expected [0-9]*

.PHONY: port-check port-before port-check-bad port-bad-ring port-bad-queue

# Copy a block's sources, with a fault planted if given, and write its file list
# Arguments: run, files, defines, plant
define port_sources
	@rm -rf $(PORT_DIR)/$(1)
	@python3 tests/compare/prefix_rtl.py --prefix '' --out $(PORT_DIR)/$(1)/rtl --list $(PORT_DIR)/$(1)/files.f \
	  $(addprefix --define ,$(3)) $(if $(4),--plant $(4)) $(2)
	@printf '%s\n' $(PORT_SHARED) >> $(PORT_DIR)/$(1)/files.f
endef

# Run the test on one block against one column of the table
# Arguments: run, column, expected report line or empty to pass
define port_run
	@log=$(PORT_DIR)/$(1)/port.log; \
	expect=$$($(PORT_EXPECT) $(2)) || exit 1; \
	echo "port: $(1), expecting $$expect"; \
	$(call sim_run,$(PORT_DIR)/$(1)/files.f,$(PORT_TOP),1,+block=$(1) $$expect,$$log,$(PORT_DIR)/cache) \
	  | grep --line-buffered -E '^(port|PORT|ERROR)' || true; \
	if [ -z "$(3)" ] && [ "$$(cat $$log.exit)" = 0 ] && [ "$$(tail -n 1 $$log)" = "PORT PASS" ]; then \
	  echo "port: $(1) passed"; \
	elif [ -n "$(3)" ] && [ "$$(cat $$log.exit)" != 0 ] && grep -qx 'PORT FAIL' $$log && \
	    grep -q '^ERROR.*port: $(1), $(3)' $$log; then \
	  echo "port-check-bad: $(1) failed as it should"; \
	elif [ -n "$(3)" ]; then \
	  echo "port-check-bad: FAIL, $(1) was not caught, exit $$(cat $$log.exit), log $$log"; \
	  exit 1; \
	else \
	  echo "port: $(1) FAILED, exit $$(cat $$log.exit), log $$log"; \
	  exit 1; \
	fi
endef

# The three blocks of rtl/, the wide-bank block against the four-lane block's column
port-check:
	$(call port_sources,batfish_pra,$(PORT_FILES),$(PORT_DEFINES))
	$(call port_run,batfish_pra,2)
	$(call port_sources,batfish_pra_l4,$(PORT_L4_FILES),$(PORT_L4_DEFINES))
	$(call port_run,batfish_pra_l4,4)
	$(call port_sources,batfish_pra_l4_wide,$(PORT_WIDE_FILES),$(PORT_WIDE_DEFINES))
	$(call port_run,batfish_pra_l4_wide,4)

# Release 1.4 at eight lanes and release 1.5 at four, from the comparison's trees
port-before: $(COMPARE_RELEASE13)/applied $(COMPARE_RELEASE15)/applied
	$(call port_sources,batfish_pra_release_1.4,$(COMPARE_RELEASE13)/rtl/*.sv,$(PORT_DEFINES))
	$(call port_run,batfish_pra_release_1.4,1)
	$(call port_sources,batfish_pra_l4_release_1.5,$(COMPARE_RELEASE15)/rtl/*.sv,$(PORT_L4_DEFINES))
	$(call port_run,batfish_pra_l4_release_1.5,3)

# Show the test failing on each planted fault, on both blocks
# Arguments: fault
define port_bad
	$(call port_sources,bad_$(1),$(PORT_FILES),$(PORT_DEFINES),$(PORT_PLANT_$(1)))
	$(call port_run,bad_$(1),2,$(PORT_CAUGHT_$(1)))
	$(call port_sources,bad_$(1)_l4,$(PORT_L4_FILES),$(PORT_L4_DEFINES),$(PORT_PLANT_$(1)))
	$(call port_run,bad_$(1)_l4,4,$(PORT_CAUGHT_$(1)))
endef

port-check-bad: port-bad-ring port-bad-queue
	@echo "port-check-bad: every planted fault was caught"

port-bad-ring:
	$(call port_bad,ring)

port-bad-queue:
	$(call port_bad,queue)
