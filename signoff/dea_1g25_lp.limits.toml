# depth edge alignment unit, 1.25 GHz speed grade, low-power build of release
# 1.2, limits from the specification as for the grade and a bound on power
# the clocks shrink by 1.125 / 1.25; each port budget keeps its share of the
# period at 1.125 GHz (400, 445 and 355 ps of 888.89 ps, 890 ps of 1,777.78 ps),
# rounded up so the block gets no more of the period than before; the rest
# is as for the 1.125 GHz part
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
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["s_axi_aclk"]
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# port budgets, functional mode, in percent of the period of each port's clock
[[timing.port]]
name = ["color_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["depth_*"]
modes = ["func"]
input_pct = [0.0, 50.1]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_pct = [0.0, 50.1]
output_pct = [0.0, 50.1]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 40.0]

# port budgets, scan shift, as at 1.125 GHz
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

# outline: the 1.125 GHz part's slot
[[goal]]
figure = "die_area_um2"
max = 76000

# power on the workload, the 3 mW per row SRAM included: release 1.2 drew
# 147.0 mW (base) and 147.8 mW (narrow)
[[goal]]
figure = "power_mw"
max = 135
