# spare base of the 1.25 GHz grade, narrow revision: the grade's frozen netlist
# laid out afresh with groups of spare cells, in the narrow outline of
# release 1.1
include = ["signoff/dea_1g25.limits.toml", "signoff/dea.common.toml", "signoff/dea_1g25.modes.toml"]
name = "dea-1g25-spare-narrow"
design = "build/1g25/design.json"

[files]
synth = "build/1g25/synth/dea.v"
def = "build/1g25/spare/narrow/final.def"
gds = "build/1g25/spare/narrow/final.gds"

# the soc slot stays release 1.1's
[frozen]
start = "build/eco/narrow/final.def"
keep = ["outline", "pins", "pin_order"]
