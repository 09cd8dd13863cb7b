# rcs release 1.3: the 1 GHz grade of release 1.2, a new layout in the outline and pins of releases 1.0 to 1.2
include = ["signoff/rcs_1ghz.limits.toml", "signoff/rcs.common.toml"]
design = "grade/1ghz/design.json"

[files]
synth = "build/grade/1ghz/synth/rcs.v"
def = "build/grade/1ghz/flow/final.def"
gds = "build/grade/1ghz/flow/final.gds"

[[mode]]
name = "func"
sdc = ["grade/1ghz/rcs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade/1ghz/rcs_shift.sdc"]

# the routed layout of release 1.0, as make builds it
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = """The grade drops into the place of releases 1.0 to 1.2 in the slice: its ports, pin
shapes, pin order and outline are theirs, which the ECOs of releases 1.1 and 1.2 kept from
release 1.0. Placement and clock tree are its own, from a new synthesis at 1,000 ps."""

# The README's workload at full load: rep_ready must stay high at every sampled edge.
[[extra_bench]]
top = "rcs_rep_ready_tb"
files = ["sim/fakeregfile_128x64.sv", "tests/rcs_rep_ready_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3", "+seed=4"]
timescale = "1ns/1ps"

# releases 1.0 to 1.2's issue order in the child bank: the workload bench must fail
[[fault]]
patch = "tests/faults/rep_ready_token_first.patch"
build = "make grade-source"
command = "make rep-ready-bench"
says = "FAIL rep_ready low"

# the credit overruns' event register keeps its value through a core reset: the reset overrun
# bench must fail on the RTL of every release
[[fault]]
patch = "tests/faults/credit_event_no_reset.patch"
command = "make reset-overrun-bench"
says = "ERR_FLAGS reads 0x00000002, expected 0x00000000"

# Every kind of counted event on its way to the registers when the core enters reset must be lost
# with the reset, and ERR_FIRST must read zero after the sweep.
[[extra_bench]]
top = "rcs_reset_events_tb"
files = ["sim/fakeregfile_128x64.sv", "tests/rcs_reset_events_tb.sv"]
plusargs = ["+err_first=1"]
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
