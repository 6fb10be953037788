# depth edge alignment unit, limits from the specification
kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static IR drop is judged with every row SRAM at 3 mW
[power]
macro_mw = { fakeram_256x128 = 3.0 }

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

# one pixel per clock, from the sustained workload
[[goal]]
figure = "bench_pixels_per_clock"
min = 1.0

# outline: the base outline that 44% utilization gives for the frozen netlist
# (74,631 um2 at the first routed base layout), with room for the closure's
# cell growth; the narrow outline lies inside it
[[goal]]
figure = "die_area_um2"
max = 76000
