include = "signoff/dea.limits.toml"
name = "dea-$variant"
design = "design.json"

# both clocks come from one source, and s_axi_aclk rises with every other clk edge
related_clocks = [["clk", "s_axi_aclk"]]

[vars]
variant = "base"

[files]
synth = "build/synth/dea.v"
def = "build/$variant/final.def"
gds = "build/$variant/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in the scan flops after the floorplan and stitches the chains after global placement"
