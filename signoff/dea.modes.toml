# modes of the 1.125 GHz part, releases 1.0 and 1.1: the constraints with
# their own periods and port budgets (clk 888.89 ps, s_axi_aclk 1,777.78 ps)
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
