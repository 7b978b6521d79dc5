# batfish_pra flow settings

# Floorplan
set core_utilization 0.62
set die_aspect 1.6
set die_margin 2.16
set macro_halo 1.08
set channel_density 0.5
set hold_buffers_per_pin 5
set tap_distance 25
set macro_orientations {R0 MY}

# Power grid
set rail_layers {M1 M2}
set strap_layer M5
set mesh_layers {M8 M9}
set mesh_pitch 21.6

# Scan
set scan_chains 16
set scan_band 2.7

# Placement
set place_density 0.7

# Clock tree
set clock_skew 25
set clock_taps 3
set trunk_buffer BUFx16f_ASAP7_75t_R
set macro_clock_lead 2
set hold_margin 10

# Routing
# The flow times both corners in one session. Its reference register for the port
# budgets then sits up to 2 ps off the fast corner's own mean, which sign-off takes,
# so the last repair on routed wires aims above the 10 ps margin.
set routed_hold_margin 13
set signal_layers M2-M7
set clock_layers M4-M7
