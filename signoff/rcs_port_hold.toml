# rcs ECO port_hold: output hold at the neighbours' registers, on the routed layout of release 1.1 (release 1.2)
include = ["signoff/rcs_port_hold.limits.toml", "signoff/rcs.common.toml"]
design = "eco/port_hold/design.json"

[files]
synth = "build/eco/err_first/synth/rcs.v"
def = "build/eco/port_hold/flow/final.def"
gds = "build/eco/port_hold/flow/final.gds"

[[mode]]
name = "func"
sdc = ["eco/port_hold/rcs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/port_hold/rcs_shift.sdc"]

# the routed layout of release 1.1, as make builds it
[frozen]
start = "build/eco/err_first/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = """The ECO adds delay cells in front of the output port buffers and nothing else: no
cell of release 1.1 moves or is removed, and no register or clock tree cell is added."""

# no cell of release 1.1 moves
[[goal]]
figure = "cells_moved"
max = 0

# one delay cell for each of the 128 outputs, two at most (the plan, Port hold)
[[goal]]
figure = "cells_added"
max = 256

# Every kind of counted event on its way to the registers when the core enters reset must be lost
# with the reset, and ERR_FIRST must read zero after the sweep.
[[extra_bench]]
top = "rcs_reset_events_tb"
files = ["sim/fakeregfile_128x64.sv", "tests/rcs_reset_events_tb.sv"]
plusargs = ["+err_first=1"]
timescale = "1ns/1ps"
