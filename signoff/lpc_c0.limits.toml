# Olivaceous-LPC derivative C0, the specification's limits on the compact outline
kind = "block"
kit = "ihp-sg13g2"

# twice the estimate of about 32,000, since synthesis settings alone move the count by half
cells = 64000

# the block's 2% share of the 3% per rail, as the specification divides it with the chip's grid
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks
[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 18.867
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.433
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.28]

# site streams, west; both sources abut
[[timing.port]]
name = "s_loc_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_rem_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

# dump stream, east; the packetizer is across the die
[[timing.port]]
name = "m_dump_*"
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
driver = "sg13g2_buf_4"
load_ff = 10

# register interface, north, on the 53 MHz clock
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 8.5]
output_ns = [0.0, 8.5]
driver = "sg13g2_buf_4"
load_ff = 10

# scan, north
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# clock, core reset, register phase, and every port in a mode not named above
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

# one sample pair every 160 cycles
[[goal]]
figure = "bench_pair_interval_cycles"
max = 160

# a dump ends within 1,200 cycles of the code-cycle end marker
[[goal]]
figure = "bench_max_dump_cycles"
max = 1200

# eight RM_IHPSG13_2P_1024x32 and one RM_IHPSG13_1P_1024x64
[[goal]]
figure = "macro_area_um2"
min = 2377000

# 2:1 outline, long side east-west
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.98
max = 2.02

# the compact outline: the smallest 2:1 die that the two bank-macro rows allow once the clutter
# store lies inside the channel (about 3,120 x 1,560 um, about 63% utilization)
[[goal]]
figure = "die_area_um2"
min = 4800000
max = 4950000

# the power of stepping B0, whose RTL and workload the derivative keeps
[[goal]]
figure = "power_mw"
max = 99
