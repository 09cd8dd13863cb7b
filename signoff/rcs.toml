# rcs sign-off configuration
include = ["signoff/rcs.limits.toml", "signoff/rcs.common.toml", "signoff/rcs.modes.toml"]
design = "design.json"

[files]
synth = "build/synth/rcs.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# the credit overruns' event register keeps its value through a core reset: the reset overrun
# bench must fail on the RTL of every release
[[fault]]
patch = "tests/faults/credit_event_no_reset.patch"
command = "make reset-overrun-bench"
says = "ERR_FLAGS reads 0x00000002, expected 0x00000000"
