# Sign-off configuration of the arosa_ppe level
include = "signoff/arosa_ppe.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/arosa_ppe/1_synth.v"
def = "build/arosa_ppe/final.def"
gds = "build/arosa_ppe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/arosa_ppe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arosa_ppe_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after synthesis"
