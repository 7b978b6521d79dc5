# batfish_pra settings

# Floorplan
# The outline is sized from this level's own synthesis, so no die size is set.
set pin_order flow/pin_order.txt

# Spares
# The base's 60 clusters on release 1.4's 30,816 um2 die, scaled to this die's 28,811 um2
set spare_clusters 56
