# Equivalence of the final netlist with the RTL

EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 600
EQUIV_RSS_GB ?= 8
EQUIV_NETLIST ?= $(BUILD)/6_final.v
EQUIV_DIR := build/equiv$(LEVEL:batfish_pra%=%)
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# SS cells as synthesis reads them, then the SRAM views
EQUIV_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,$(MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)
equiv_comma := ,
EQUIV_LIBERTY_LIST = $(subst ' ','$(equiv_comma) ',$(patsubst %,'%',$(EQUIV_LIBERTY)))

.PHONY: equiv

# Leave the default goal to the Makefile, which may include this file before its first rule
equiv_default_goal := $(.DEFAULT_GOAL)

# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs
# in the resolved build folder and reads everything from in/ below it.
# The netlist is read where it stands and is never rebuilt here, so run make gds first.
equiv:
	@test -f $(EQUIV_NETLIST) || { echo "equiv: FAIL, no netlist $(EQUIV_NETLIST)"; exit 1; }
	@rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/eqcheck.out $(EQUIV_DIR)/eqcheck.log $(EQUIV_DIR)/report.json
	@mkdir -p $(EQUIV_DIR)/in/synth

	@echo "equiv: reference from $(words $(RTL_FILES)) files, scan_out removed"
	@gatesyn ref --top $(DESIGN) $(addprefix -D ,$(SYNTH_DEFINES)) $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out --threads $(EQUIV_THREADS) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { echo "equiv: FAIL, no reference, log $(EQUIV_DIR)/ref.log"; exit 1; }
	@awk '$$1 !~ /^(wire|memory|module|file|box)$$/ { print "equiv: reference finding: " $$0 }' $(EQUIV_DIR)/in/ref.findings

	@echo "equiv: synthesis stages"
	@EQUIV_STAGES=$(EQUIV_DIR)/in/stages EQUIV_THREADS=$(EQUIV_THREADS) SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(EQUIV_DIR)/in/synth \
	  SYNTH_SDC=$(SDC) SYNTH_PERIOD= SYNTH_FILES="$(RTL_FILES)" gatesyn tools/equiv_synth.tcl > $(EQUIV_DIR)/synth.log 2>&1 \
	  || { echo "equiv: FAIL, no stages, log $(EQUIV_DIR)/synth.log"; exit 1; }
	@cmp -s $(EQUIV_DIR)/in/synth/1_synth.v $(BUILD)/1_synth.v \
	  || echo "equiv: note, the stages come from a netlist other than $(BUILD)/1_synth.v and guide less"

	@echo "equiv: $(EQUIV_NETLIST) copied without scan_out, clock gate clones folded into their gates"
	@python3 tools/equiv_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/final.v --top $(DESIGN) --remove-port scan_out --merge-clones \
	  || { echo "equiv: FAIL, netlist not copied"; exit 1; }
	@sed -e "s|@TOP@|$(DESIGN)|g" -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  -e "s|@WALL@|$(EQUIV_WALL_S)|" -e "s|@RSS@|$(EQUIV_RSS_GB)|" tools/equiv_job.yaml > $(EQUIV_DIR)/job.yaml

	@echo "equiv: proof with $(EQUIV_THREADS) threads, budget $(EQUIV_WALL_S) s"
	@cd "$$(readlink -f $(EQUIV_DIR))" && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	code=$$?; \
	grep -o 'Verdict: .*' eqcheck.out | cut -c1-200; \
	python3 -c 'import json, sys; use = json.load(open(sys.argv[1]))["resources"]; print("equiv: %.0f s wall, %s MB peak" % (use["wall_s"], use["peak_rss_mb"]))' \
	  report.json 2>/dev/null; \
	if [ $$code -eq 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' eqcheck.out; then \
	  echo "equiv: PASS, $(EQUIV_NETLIST) equals the RTL with scan_en at 0"; \
	else \
	  case $$code in 1) why="not equivalent";; 2) why="no answer";; 3|4) why="input refused";; *) why="checker did not run";; esac; \
	  echo "equiv: FAIL, exit $$code ($$why), log $(EQUIV_DIR)/eqcheck.out"; \
	  exit 1; \
	fi

.DEFAULT_GOAL := $(equiv_default_goal)
