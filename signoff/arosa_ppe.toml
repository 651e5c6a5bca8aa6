# Sign-off configuration of the arosa_ppe level
include = ["signoff/arosa_ppe.limits.toml", "signoff/arosa_ppe.power.toml", "signoff/arosa_ppe_common.toml"]

[files]
synth = "build/arosa_ppe/1_synth.v"
def = "build/arosa_ppe/final.def"
gds = "build/arosa_ppe/final.gds"
