# Scan shift simulation

SCAN_DIR ?= $(BUILD)/scan
SCAN_NETLIST ?= $(or $(BUILD),build/batfish_pra)/6_final.v
SCAN_THREADS ?= 4
SCAN_CHAINS := $(shell sed -n 's/^set scan_chains //p' flow/settings.tcl)
SCAN_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Typical views of the three flavors, and the SRAM views for pin directions
SCAN_LIBERTY := $(foreach vt,RVT LVT SLVT, \
  $(foreach group,AO OA SIMPLE,$(SCAN_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_211120.lib.gz) \
  $(SCAN_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(SCAN_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
SCAN_MACRO_LIBERTY := $(sort $(wildcard $(SCAN_LIB_DIR)/fakeram*.lib))

# Models that the Liberty cannot give: the clock gate and the SRAMs
SCAN_MODELS := tests/unit/ICGx1_ASAP7_75t_R.sv tests/unit/ICGx1_ASAP7_75t_SL.sv $(sort $(wildcard macros/*.sv))

# Compile the model at -O1, which builds in half the time of -Os; the shift itself runs in under a second.
SCAN_VERILATOR_OPTIONS := --binary --timing -j $(SCAN_THREADS) --top-module scan_shift_tb --timescale 1ns/1ps \
  -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  -MAKEFLAGS OPT_FAST=-O1 -Mdir $(SCAN_DIR)/obj -o scan_shift_tb +incdir+$(SCAN_DIR)

.PHONY: scan-sim

# Trace every chain of the routed netlist, then shift a PRBS through all of them at once
scan-sim:
	@test -n "$(FLOW_HOME)" || { echo "scan-sim: FLOW_HOME is not set"; exit 1; }
	@test -f $(SCAN_NETLIST) || { echo "scan-sim: no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@echo "scan-sim: cell models from $(words $(SCAN_LIBERTY)) Liberty files"
	@yosys -q -l $(SCAN_DIR)/cells.log -p '$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(SCAN_DIR)/cells.v'
	@echo "scan-sim: tracing $(SCAN_NETLIST)"
	@python3 scripts/scan_chains.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_DIR) \
	  --liberty $(SCAN_LIBERTY) $(SCAN_MACRO_LIBERTY)
	@echo "scan-sim: building the bench, log $(SCAN_DIR)/verilator.log"
	@rm -rf $(SCAN_DIR)/obj
	@verilator $(SCAN_VERILATOR_OPTIONS) $(SCAN_DIR)/cells.v $(SCAN_DIR)/physical.v $(SCAN_MODELS) \
	  $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv > $(SCAN_DIR)/verilator.log 2>&1 || \
	  { grep -E '%(Error|Warning)' $(SCAN_DIR)/verilator.log | head -n 20; echo "scan-sim: FAILED to build the bench"; exit 1; }
	@$(SCAN_DIR)/obj/scan_shift_tb +verilator+rand+reset+2 > $(SCAN_DIR)/sim.log 2>&1; \
	code=$$?; \
	grep -E '^(scan_shift|SCAN)' $(SCAN_DIR)/sim.log; \
	if [ $$code -eq 0 ] && grep -qx 'SCAN PASS' $(SCAN_DIR)/sim.log; then \
	  echo "scan-sim: passed"; \
	else \
	  echo "scan-sim: FAILED, exit $$code, log $(SCAN_DIR)/sim.log"; \
	  exit 1; \
	fi
