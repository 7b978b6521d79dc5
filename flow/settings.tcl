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
set level_bank_count 8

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

# Spares
# Each cluster holds the mix with one TIELOx1 and one TIEHIx1. The types in spare_tie_high leak least
# with their inputs high, so they are tied high. The others and the flop are tied low.
set spare_clusters 60
set spare_units {u_sequencer u_egress u_residue}
set spare_unit_clusters 6
set spare_spacing 8
# The spare check's spread map, whose regions with a quarter of their area free each get a cluster
set spare_map {6 4}
set spare_map_free 0.25
set spare_map_margin 3.0
set spare_flavor R
set spare_mix {INVx1 2 BUFx2 1 NAND2xp5 2 NOR2xp33 2 AOI21xp5 1 OAI21xp5 1 AOI22xp5 1 OAI22xp5 1 XOR2xp5 1 AO22x1 1 SDFHx1 1}
set spare_tie_high {INVx1 NOR2xp33 AOI21xp5 AOI22xp5 OAI22xp5 XOR2xp5 AO22x1}

# Clock tree
set clock_skew 25
set clock_taps 3
# Clone each gate over at most 32 registers, so that a clone drives its registers with no buffer
# below it. With groups of 64 the market-data stage-1 registers of the four-lane block came out
# 42.1 ps before the port registers' mean at SS (run 19a), and the stage-2 registers of the
# eight-lane block up to 34.9 ps after it (run 21a), where release 1.4's margin leaves 31.3 ps.
set gate_group_size 32
set early_gate_pattern u_md_pipe.u_gate1.u_cell*
set early_gate_window 10
set trunk_buffer BUFx16f_ASAP7_75t_R
set gate_cell ICGx1_ASAP7_75t_SL
set macro_clock_lead 2
set hold_margin 7

# Routing
# The last hold repair on routed wires aims 8 ps above zero. Sign-off's hold at FF
# has come out 1 to 2 ps above the flow's own figure, and every ps more costs
# hold buffers on the market-data inputs, whose setup at SS then suffers.
set routed_hold_margin 8
set signal_layers M2-M7
set clock_layers M4-M7
