# Sign-off configuration of the arosa_ppe_compact level (the compact derivative)
include = ["signoff/arosa_ppe_compact.limits.toml", "signoff/arosa_ppe_compact.power.toml", "signoff/arosa_ppe_common.toml"]

[files]
synth = "build/arosa_ppe_compact/1_synth.v"
def = "build/arosa_ppe_compact/final.def"
gds = "build/arosa_ppe_compact/final.gds"
