# derivative of the low-power build with eight 256 x 256 row memories, two
# rows to a word, with release 1.2's errata corrected, base revision: a frozen
# netlist of its own, laid out afresh with spare groups in the base outline of
# release 1.1, with a bound on power
include = ["signoff/dea_1g25_m8.limits.toml", "signoff/dea_1g25_m8.common.toml", "signoff/dea_1g25.modes.toml"]
name = "dea-1g25-m8-errata-base"
design = "build/1g25/m8/errata/design.json"

[files]
synth = "build/1g25/m8/errata/synth/dea.v"
def = "build/1g25/m8/errata/base/final.def"
gds = "build/1g25/m8/errata/base/final.gds"

# the soc slot stays release 1.1's
[frozen]
start = "build/eco/base/final.def"
keep = ["outline", "pins", "pin_order"]
