# release 1.1 of either revision: the functional ECO on the routed layout of
# release 1.0, proved against the resynthesized patched rtl
include = ["signoff/dea.limits.toml", "signoff/dea.common.toml"]
name = "dea-eco-$variant"
design = "build/eco/design.json"

[vars]
variant = "base"

[files]
synth = "build/eco/synth/dea.v"
def = "build/eco/$variant/final.def"
gds = "build/eco/$variant/final.gds"

# the ECO adds gates in free sites and removes the gates that lost their
# loads; everything else of the release 1.0 layout stays
[frozen]
start = "build/$variant/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
