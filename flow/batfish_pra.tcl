# batfish_pra release 1.4 settings

# Floorplan
# The outline and pins are release 1.1's, which the chip places the block by.
set die_size {222.048 138.78}
set pin_table flow/release_pins.txt
