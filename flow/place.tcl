# Placement

set from_stage 2_floorplan
source flow/setup.tcl
source flow/scan.tcl

# Buffer the ports
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# Spread the cells, then stitch the chains where their flops landed
global_placement -timing_driven -density $place_density
stitch_scan_chains $scan_chains $scan_band
write_db $build/3_1_global.odb

# Place again with the chains in
global_placement -incremental -timing_driven -density $place_density

# Add the spare cells, clear of the chains
source flow/spares.tcl

# Repair slew, load and setup, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
check_placement

write_db $build/3_place.odb
write_def $build/3_place.def

set report_stage 3_place
source flow/report.tcl
