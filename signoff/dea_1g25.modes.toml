# modes of the 1.25 GHz grade: the same constraints with the grade's periods
# and port budgets, in ps, as shares of each port's clock from the grade's
# limits (color inputs and out_tready 45%, depth inputs 50.1%, stream
# outputs and readys 40%, register slave 50.1% of s_axi_aclk). The synthesis
# and the flow read these variables too, and the grade's design description
# takes its two clocks from them
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "800", AXI_PERIOD_PS = "1600", STREAM_INPUT_PS = "360", DEPTH_INPUT_PS = "400.8", STREAM_OUTPUT_PS = "320", AXI_BUDGET_PS = "801.6" }

# scan shift runs at 10 ns in every grade
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
