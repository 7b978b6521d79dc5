# batfish_pra_l4_wide sign-off limits, four-lane derivative with 256x64 level banks

kind = "block"
kit = "asap7"

# Ceiling: twice the estimate of about 55,000 placed cells, the four-lane block's routed count
cells = 110000

[limits]
ir_drop_pct = 3

# Clock, functional and scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7758
uncertainty_ns = [0.008, 0.023]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.023]

# Book ingress and reset, north
[[timing.port]]
name = ["in_valid", "in_data*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.310]

[[timing.port]]
name = ["in_ready"]
modes = ["func"]
output_ns = [0.0, 0.310]

# Fill egress, south
[[timing.port]]
name = ["out_valid", "out_data*"]
modes = ["func"]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_ns = [0.0, 0.350]

# Market-data pass-through, west to east
[[timing.port]]
name = ["md_in_*"]
modes = ["func"]
input_ns = [0.0, 0.390]

[[timing.port]]
name = ["md_out_*"]
modes = ["func"]
output_ns = [0.0, 0.390]

# Remaining ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Signal layers M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at full access rate
# The 256x64 figure is an estimate, linear in word width between the 256x32 and 256x128 figures.
[power]
macro_mw = { fakeram_256x64 = 1.97, fakeram_256x128 = 3.5, fakeram7_64x256 = 4.0 }

# Sustained throughput at 4 lanes, from FIGURE level_cycles
# The pass engine needs about 128 cycles a level, with 8 cycles of margin as at 8 lanes
[[goal]]
figure = "bench_level_cycles"
max = 136

# Outline backstop, a few rows above the four-lane block's 25,656 um2 die
# The macro area is unchanged, so the derived outline at 62% lands near that die.
[[goal]]
figure = "die_area_um2"
max = 26000
