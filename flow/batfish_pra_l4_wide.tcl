# batfish_pra_l4_wide settings

# Floorplan
# The outline is sized from this level's own synthesis, so no die size is set.
set pin_order flow/pin_order.txt
set level_bank_count 4

# Keep the four-lane block's ingress gap of 76 um between the two wide-bank pairs
# The band holds 2 x 42.24 um of banks and shared channels against the four-lane block's
# 4 x 22.44 um, so each pair has room beside its market-data strip.
set ingress_gap 76.0

# Spares
# The base's 60 clusters on release 1.4's 30,816 um2 die, scaled to this die
set spare_clusters 50

# Placement
# Hold the market-data port buffers and the inverters in line with them in the strips of their stages
set strip_port_cells 1
