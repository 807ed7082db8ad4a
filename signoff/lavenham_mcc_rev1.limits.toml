kind = "block"
kit = "ihp-sg13g2"
cells = 66000                   # ceiling: twice the planned 33,000

[limits]
ir_drop_pct = 1.6               # 2% of 1.08 V at 1.25 times peak power, so 1.6% at peak power

[power]
mode = "func"
corner = "slow_1p08V_125C"      # the corner at which the drop limit is stated

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.0              # bound on any crossing or asynchronous input

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.2727              # 137.5 MHz
uncertainty_ns = [0.05, 0.219]  # 50 ps hold, 3% setup

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 14.5454             # core_clk divided by 2
uncertainty_ns = [0.05, 0.437]

[[timing.clock]]
name = "pkt_clk"
modes = ["func"]
period_ns = 8.0                 # 125 MHz, asynchronous
uncertainty_ns = [0.05, 0.24]

# SCAN SHIFT CLOCKS
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                # 25 MHz
uncertainty_ns = [0.05, 1.2]

# PORTS
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["s_axis_*"]             # packet engine
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["duc_*"]                # DUC
modes = ["func"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["s_axil_*", "irq"]      # AXI4-Lite, on axil_clk
modes = ["func"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

# GOALS
[[goal]]
figure = "bench_composite_cycles"   # FIGURE composite_cycles, from the workload run
max = 6.0

[[goal]]
figure = "macro_area_um2"           # twelve RM_IHPSG13_2P_256x32_c2_bm_bist
min = 1155000

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 3.49
max = 3.51

[[goal]]
figure = "ir_drop_peak125_mv"
value = "ir_drop_mv * 1.25"
max = 21.6

[[goal]]
figure = "die_area_um2"             # outline for 53% of the closure design's 2,443,273 um2, about 1,161.6 x 4,065.6 um
min = 4690000
max = 4760000
