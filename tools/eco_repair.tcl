# Repair of an ECO's new logic on extracted wires

# Repair setup to a margin and hold on the routed wires, with the router's own command
# The caller holds every start cell and net, so only the ECO's own cells change.
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $extraction_rules] -route_args [list -output_drc $repair_drc_report]
