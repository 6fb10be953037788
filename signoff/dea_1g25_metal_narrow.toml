# release 1.2 of the 1.25 GHz grade, narrow revision: the metal-only ECO on the
# routed spare base, proved against the resynthesized rtl with both patches
include = ["signoff/dea_1g25.limits.toml", "signoff/dea.common.toml", "signoff/dea_1g25.modes.toml", "signoff/dea_metal.goals.toml"]
name = "dea-1g25-metal-narrow"
design = "build/1g25/metal/design.json"

[files]
synth = "build/1g25/metal/synth/dea.v"
def = "build/1g25/metal/narrow/final.def"
gds = "build/1g25/metal/narrow/final.gds"

# base layers stay as the spare base left them: the change takes spare cells
# and rewires them on M2 to M7, and the supply masks above stay too
[frozen]
start = "build/1g25/spare/narrow/final.def"
keep = ["base_layers", "outline", "pins", "pin_order"]
layers = ["V7", "M8", "V8", "M9"]
