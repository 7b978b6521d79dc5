# batfish_pra_l4 settings

# Floorplan
# The outline is sized from this level's own synthesis, so no die size is set.
set pin_order flow/pin_order.txt

# Widen the gap between the inner level-bank pairs to 76 um
# The centre column needs the 84 um banks, 413 um2 of egress over the 80.3 um between the fill
# banks and 1,163 um2 of ingress over the gap, each at 62%, so 92.3 um + 1,876 um2 / gap. On the
# 122.31 um core the gap must be at least 62.5 um, and 76 um leaves 5.3 um (19 rows) in hand.
# With release 1.4's arrangement the gap is about 60 um and the column needs 123.4 um.
set ingress_gap 76.0

# Spares
# The base's 60 clusters on release 1.4's 30,816 um2 die, scaled to this die's 25,656 um2
set spare_clusters 50

# Placement
# Hold the market-data port buffers and the inverters in line with them in the strips of their
# stages, since the outer level-bank pairs close up to the strips and leave them no room beside.
set strip_port_cells 1
