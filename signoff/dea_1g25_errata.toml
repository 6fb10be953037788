# release 1.2 of the 1.25 GHz grade with its errata corrected, base revision:
# synthesized into a frozen netlist of its own and laid out afresh with
# spare groups in the base outline of release 1.1
include = ["signoff/dea_1g25.limits.toml", "signoff/dea.common.toml", "signoff/dea_1g25.modes.toml"]
name = "dea-1g25-errata-base"
design = "build/1g25/errata/design.json"

[files]
synth = "build/1g25/errata/synth/dea.v"
def = "build/1g25/errata/base/final.def"
gds = "build/1g25/errata/base/final.gds"

# the soc slot stays release 1.1's
[frozen]
start = "build/eco/base/final.def"
keep = ["outline", "pins", "pin_order"]
