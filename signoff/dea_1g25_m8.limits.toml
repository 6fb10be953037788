# depth edge alignment unit, 1.25 GHz speed grade, derivative of the
# low-power build with eight 256 x 256 row SRAMs, each holding two rows;
# limits from the specification as for the grade, the macro power of the new
# SRAM and a bound on power. The clocks shrink by 1.125 / 1.25; each port
# budget keeps its share of the period at 1.125 GHz (400, 445 and 355 ps of
# 888.89 ps, 890 ps of 1,777.78 ps), rounded up so the block gets no more of
# the period than before; the rest is as for the 1.125 GHz part
kind = "block"
kit = "asap7"

# twice the requirements' 50,000 cells, since synthesis settings alone move
# the count by half; the size check allows 1.5 times this figure
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static IR drop and the power item take 3 mW for each 256 x 128 row SRAM in
# the specification; a 256 x 256 SRAM accesses twice the bits, so 6 mW each,
# the same SRAM power per unit of macro area
[power]
macro_mw = { fakeram7_256x256 = 6.0 }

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

# power on the workload, the 6 mW per row SRAM included: the low-power
# build's bound. It drew 128.3 mW (base) and 128.2 mW (narrow); the
# derivative comes to about 107 mW with the kit's SRAM view and about 127 mW
# with the SRAM clock energy scaled by the bits of an access
[[goal]]
figure = "power_mw"
max = 135
