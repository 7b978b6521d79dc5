# Routing

set from_stage 4_cts
set clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
file mkdir $build/reports
set extraction_rules $platform/rcx_patterns.rules

# Route globally and repair on the routed wires
global_route -congestion_report_file $build/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
unset_dont_use $hold_cells
set_dont_use $plain_buffers
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $plain_buffers
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
write_db $build/5_1_global.odb

# Route in detail, then repair on extracted wires and route again where cells changed
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -verbose 1
set repair_drc_report $build/reports/5_3_repair_drc.rpt
file delete $repair_drc_report
source $::env(ROUTE_REPAIR_HOOK)

# Keep the first route's markers when the repair changed no cell and so routed nothing again
if {![file exists $repair_drc_report]} {
  file copy $build/reports/5_2_route_drc.rpt $repair_drc_report
  puts "route: repair routed nothing again, markers of the first route kept"
}
write_db $build/5_route.odb
write_def $build/5_route.def

# Report on extracted wires
source $::env(EXTRACT_HOOK)
set parasitics_ready 1
set report_stage 5_route
source flow/report.tcl
