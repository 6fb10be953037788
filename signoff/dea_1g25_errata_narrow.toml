# release 1.2 of the 1.25 GHz grade with its errata corrected, narrow revision:
# synthesized into a frozen netlist of its own and laid out afresh with
# spare groups in the narrow outline of release 1.1
include = ["signoff/dea_1g25.limits.toml", "signoff/dea.common.toml", "signoff/dea_1g25.modes.toml"]
name = "dea-1g25-errata-narrow"
design = "build/1g25/errata/design.json"

[files]
synth = "build/1g25/errata/synth/dea.v"
def = "build/1g25/errata/narrow/final.def"
gds = "build/1g25/errata/narrow/final.gds"

# the soc slot stays release 1.1's
[frozen]
start = "build/eco/narrow/final.def"
keep = ["outline", "pins", "pin_order"]
