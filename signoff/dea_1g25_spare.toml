# spare base of the 1.25 GHz grade, base revision: the grade's frozen netlist
# laid out afresh with groups of spare cells, in the base outline of
# release 1.1
include = ["signoff/dea_1g25.limits.toml", "signoff/dea.common.toml", "signoff/dea_1g25.modes.toml"]
name = "dea-1g25-spare-base"
design = "build/1g25/design.json"

[files]
synth = "build/1g25/synth/dea.v"
def = "build/1g25/spare/base/final.def"
gds = "build/1g25/spare/base/final.gds"

# the soc slot stays release 1.1's
[frozen]
start = "build/eco/base/final.def"
keep = ["outline", "pins", "pin_order"]
