# batfish_pra sign-off limits, 1.40625 GHz speed grade

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 82,000 placed cells
cells = 164000

[limits]
ir_drop_pct = 3

# Clock, functional and scan shift
# 711.1 ps is one twentieth of a 28.125 GBd order-entry lane, rounded down
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7111
uncertainty_ns = [0.008, 0.023]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.023]

# Port budgets keep their share of the period at 775.8 ps, rounded up

# Book ingress and reset, north
[[timing.port]]
name = ["in_valid", "in_data*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.285]

[[timing.port]]
name = ["in_ready"]
modes = ["func"]
output_ns = [0.0, 0.285]

# Fill egress, south
[[timing.port]]
name = ["out_valid", "out_data*"]
modes = ["func"]
output_ns = [0.0, 0.321]

[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_ns = [0.0, 0.321]

# Market-data pass-through, west to east
[[timing.port]]
name = ["md_in_*"]
modes = ["func"]
input_ns = [0.0, 0.358]

[[timing.port]]
name = ["md_out_*"]
modes = ["func"]
output_ns = [0.0, 0.358]

# Remaining ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.321]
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

# SRAM power at full access rate, scaled from 775.8 ps to 711.1 ps, rounded up
[power]
macro_mw = { fakeram7_256x32 = 1.31, fakeram_256x128 = 3.82, fakeram7_64x256 = 4.37 }

# Sustained throughput at 8 lanes, from FIGURE level_cycles
[[goal]]
figure = "bench_level_cycles"
max = 104

# Release 1.3's outline, 1.6:1 die
[[goal]]
figure = "die_area_um2"
max = 31000
