# Repair on extracted wires

# Repair setup and hold on the routed wires and reroute the changed nets, with the router's own command
repair_routed_timing -hold_margin $routed_hold_margin -extract_args [list -ext_model_file $extraction_rules] \
  -route_args [list -output_drc $repair_drc_report]
