# release 1.0, narrow revision: the same netlist in an outline 29.75 um
# narrower, whose pins are held to the base revision's layout
include = ["signoff/dea.limits.toml", "signoff/dea.common.toml", "signoff/dea.modes.toml"]
name = "dea-narrow"
design = "design.json"

[files]
synth = "build/synth/dea.v"
def = "build/narrow/final.def"
gds = "build/narrow/final.gds"

# north, south and west pins keep their shapes, and every edge its order;
# the east edge moves in with the outline, so its pins keep only their order
[frozen]
start = "build/base/final.def"
keep = ["pins", "pin_order"]
except = ["depth_*"]
reason = "the depth stream's 17 pins are the east edge, which lies 29.75 um further in; pin_order still holds their edge and order"
