# Synthesis and place-and-route command lines

THREADS ?= 8
export ROUTE_REPAIR_HOOK := tools/route_repair.tcl
export EXTRACT_HOOK := tools/extract.tcl
export ECO_REPAIR_HOOK := tools/eco_repair.tcl

# Synthesis: top, output folder, constraints (or a bare period), sources
synthesize = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_PERIOD=$(4) SYNTH_FILES="$(5)" \
	gatesyn tools/synth.tcl > $(2)/1_synth.log 2>&1

# Place and route: one stage script, its log
layout = laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null
