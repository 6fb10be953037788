# speed grade 1.25 GHz, narrow revision: the grade's frozen netlist laid
# out afresh in the narrow outline of release 1.1
include = ["signoff/dea_1g25.limits.toml", "signoff/dea.common.toml", "signoff/dea_1g25.modes.toml"]
name = "dea-1g25-narrow"
design = "build/1g25/design.json"

[files]
synth = "build/1g25/synth/dea.v"
def = "build/1g25/narrow/final.def"
gds = "build/1g25/narrow/final.gds"

# the soc slot does not move with the grade: outline, pins and their order
# stay release 1.1's, while macros, placement and the clock tree may change
[frozen]
start = "build/eco/narrow/final.def"
keep = ["outline", "pins", "pin_order"]
