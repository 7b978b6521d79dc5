# ECO command lines

# Mapping of ECO logic onto spare types: output folder, cone, its constraints, the types
map_spares = SPARE_OUT=$(1) SPARE_CONE=$(2) SPARE_SDC=$(3) SPARE_TYPES="$(4)" \
	gatesyn tools/spare_synth.tcl > $(1)/map.log 2>&1
