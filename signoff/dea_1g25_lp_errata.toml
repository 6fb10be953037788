# low-power build of the 1.25 GHz grade with release 1.2's errata corrected,
# base revision: gated row memory clocks and window words loaded once a word
# period, synthesized into a frozen netlist of its own and laid out afresh
# with spare groups in the base outline of release 1.1, with a bound on power
include = ["signoff/dea_1g25_lp.limits.toml", "signoff/dea.common.toml", "signoff/dea_1g25.modes.toml"]
name = "dea-1g25-lp-errata-base"
design = "build/1g25/lp/errata/design.json"

[files]
synth = "build/1g25/lp/errata/synth/dea.v"
def = "build/1g25/lp/errata/base/final.def"
gds = "build/1g25/lp/errata/base/final.gds"

# the soc slot stays release 1.1's
[frozen]
start = "build/eco/base/final.def"
keep = ["outline", "pins", "pin_order"]
