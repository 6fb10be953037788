# release 1.0, base revision
include = ["signoff/dea.limits.toml", "signoff/dea.common.toml", "signoff/dea.modes.toml"]
name = "dea-base"
design = "design.json"

[files]
synth = "build/synth/dea.v"
def = "build/base/final.def"
gds = "build/base/final.gds"
