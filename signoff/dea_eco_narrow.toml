# release 1.1, narrow revision: the functional ECO on the routed layout of
# release 1.0, proved against the resynthesized patched rtl
include = ["signoff/dea.limits.toml", "signoff/dea.common.toml", "signoff/dea.modes.toml", "signoff/dea_eco.goals.toml"]
name = "dea-eco-narrow"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/dea.v"
def = "build/eco/narrow/final.def"
gds = "build/eco/narrow/final.gds"

# the 15 cells removed are the gates, hold buffers and repair buffers of
# the old cones that lost every load once the six changed registers took
# their new cones; the ECO stage stops if its query of the layout finds
# others than the logic difference predicts
[frozen]
start = "build/narrow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_048999_", "_049001_", "_049002_", "_073113_", "_073114_", "_073116_", "_073118_", "_073128_", "_073129_", "_073131_", "_073177_", "hold4229", "hold4230", "hold9271", "hold9580"]
reason = "cells of the old cones of the six changed registers, left without a load by the functional ECO and removed"
