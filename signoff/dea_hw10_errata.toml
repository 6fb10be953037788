# derivative at half-width 10 with release 1.2's errata corrected: twenty
# row memories at the 1.125 GHz part's clocks, in the derivative's own
# outline, with spare groups from its first layout
include = ["signoff/dea_hw10.limits.toml", "signoff/dea.common.toml", "signoff/dea.modes.toml"]
name = "dea-hw10-errata"
design = "build/hw10/errata/design.json"

[files]
synth = "build/hw10/errata/synth/dea.v"
def = "build/hw10/errata/base/final.def"
gds = "build/hw10/errata/base/final.gds"
