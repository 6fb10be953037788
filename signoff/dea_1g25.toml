# speed grade 1.25 GHz, base revision: release 1.1's function synthesized at
# 0.8 ns into the grade's frozen netlist and laid out afresh in the base
# outline of release 1.1
include = ["signoff/dea_1g25.limits.toml", "signoff/dea.common.toml", "signoff/dea_1g25.modes.toml"]
name = "dea-1g25-base"
design = "build/1g25/design.json"

[files]
synth = "build/1g25/synth/dea.v"
def = "build/1g25/base/final.def"
gds = "build/1g25/base/final.gds"

# the soc slot does not move with the grade: outline, pins and their order
# stay release 1.1's, while macros, placement and the clock tree may change
[frozen]
start = "build/eco/base/final.def"
keep = ["outline", "pins", "pin_order"]
