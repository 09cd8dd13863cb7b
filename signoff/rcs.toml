# rcs sign-off configuration
include = ["signoff/rcs.limits.toml", "signoff/rcs.common.toml", "signoff/rcs.modes.toml"]
design = "design.json"

[files]
synth = "build/synth/rcs.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
