# depth edge alignment unit in its stand-in SoC top, limits from the
# specification: the block's clocks, uncertainty and port budgets at the
# top's ports, and its bars
kind = "block"
kit = "asap7"

# the size check reads this as the planned size of the top's own logic and
# allows 1.5 times it; twice the top's planned 2,000 cells (the block is one
# hardened instance in the top's netlist)
cells = 4000

# the specification's 2% is shared out between the levels, whose drops add:
# 1% for the top's grid, and the block keeps the other 1%
[limits]
ir_drop_pct = 1

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the hardened block counts with its own run's power, which holds every row
# SRAM at 3 mW, so no macro power is set at this level

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["s_axi_aclk"]
modes = ["func"]
period_ns = 1.77778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# port budgets, functional mode
[[timing.port]]
name = ["color_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["depth_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

# the crossing buses, resets and the rest
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.355]

# port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# one pixel per clock through the top's slices, from its sustained workload
[[goal]]
figure = "bench_pixels_per_clock"
min = 1.0
