# derivative at half-width 10: release 1.2's function with twenty row
# memories at the 1.125 GHz part's clocks, in an outline of its own with
# spare groups from its first layout
include = ["signoff/dea_hw10.limits.toml", "signoff/dea.common.toml", "signoff/dea.modes.toml"]
name = "dea-hw10"
design = "build/hw10/design.json"

[files]
synth = "build/hw10/synth/dea.v"
def = "build/hw10/base/final.def"
gds = "build/hw10/base/final.gds"
