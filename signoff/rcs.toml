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

# Every kind of counted event on its way to the registers when the core enters reset must be lost
# with the reset; release 1.0 refuses ERR_FIRST.
[[extra_bench]]
top = "rcs_reset_events_tb"
files = ["sim/fakeregfile_128x64.sv", "tests/rcs_reset_events_tb.sv"]
plusargs = ["+seed=1"]
timescale = "1ns/1ps"

# the empty requests' event register keeps its value through a core reset: the reset events
# bench must fail on the RTL of every release
[[fault]]
patch = "tests/faults/empty_event_no_reset.patch"
command = "make reset-events-bench"
says = "ERR_FLAGS reads 0x00000100, expected 0x00000000"

# the free-list reads' event register keeps its value through a core reset
[[fault]]
patch = "tests/faults/popped_event_no_reset.patch"
command = "make reset-events-bench"
says = "POP_COUNT reads 0x00000002, expected 0x00000000"

# the count stage of the free-list reads keeps its value through a core reset
[[fault]]
patch = "tests/faults/pop_stage_no_reset.patch"
command = "make reset-events-bench"
says = "POP_COUNT reads 0x00000002, expected 0x00000000"
