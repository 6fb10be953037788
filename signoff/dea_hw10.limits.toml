# depth edge alignment unit, derivative at half-width 10 (twenty row SRAMs),
# limits from the specification; clocks, port budgets and the rest as for
# the 1.125 GHz part
kind = "block"
kit = "asap7"

# planned size: 50,000 cells at half-width 8, grown by the synthesized count
# from 8 to 10; the size check allows 1.5 times this
cells = 65000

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

# outline: 44% utilization of an estimated 40,200 um2 of cells and macros
# (about 94,400 um2 of die), with 4% for the estimate
[[goal]]
figure = "die_area_um2"
max = 98000
