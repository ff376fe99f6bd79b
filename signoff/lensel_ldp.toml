include = "signoff/lensel_ldp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/lensel_ldp.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lensel_ldp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lensel_ldp.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout"
