# batfish_pra_l4 settings

# Floorplan
# The outline is sized from this level's own synthesis, so no die size is set.
set pin_order flow/batfish_pra_l4_pins.txt

# Widen the gap between the inner level-bank pairs to 76 um
# The centre column needs the 84 um banks, 413 um2 of egress over the 80.3 um between the fill
# banks and 1,392 um2 of ingress over the gap, each at 62%, so 92.3 um + 2,245 um2 / gap. On the
# 124.74 um core the gap must be at least 69.2 um, and 76 um leaves 2.9 um (10 rows) in hand.
# Each half then keeps 8.2 um between its pairs, room for a spare cluster beside the halos,
# which a gap over 78.7 um would not leave.
set ingress_gap 76.0

# Spares
# The base's 60 clusters on its 30,816 um2 die, scaled to this die's 26,650 um2
set spare_clusters 52

# Placement
# Hold the market-data port buffers and the inverters in line with them in the strips of their
# stages, since the outer level-bank pairs close up to the strips and leave them no room beside.
set strip_port_cells 1

# Clock tree
# Clone each gate over at most 32 registers, so that a clone drives its registers with no buffer
# below it. With groups of 64 the stage-1 clones at the foot of the west strip needed one or two
# buffer levels, and their registers came out 42.1 ps ahead of the port registers' mean at SS.
set gate_group_size 32
