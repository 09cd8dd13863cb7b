# Glarus-RCS scoreboard, flat top level, 1 GHz speed grade: the specification's limits at a
# 1,000 ps core clock, with every output held at a neighbour register clocked at the 350 ps
# insertion cap
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2.5

# signals up to M7, M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static IR drop is taken with 3 mW in each SRAM macro at 900 MHz, scaled with the clock to 1 GHz
[power]
macro_mw.fakeregfile_128x64 = 3.34

# crossings between pclk and clk, and the asynchronous resets, are bounded by one core period
[timing]
max_delay_ns = 1.000

# core clock, 1 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.035]

# APB clock, asynchronous to the core
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# scan shift runs every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# The core ports keep the same share of the period as at 900 MHz: completions 50%, replication
# 40%, release 45%. Every output holds 50 ps past the mean clock arrival at the block's
# registers, since the neighbours' registers are clocked at the 350 ps insertion cap and need
# hold time of their own.

# completion ports and their credit returns, far neighbours on the west edge
[[timing.port]]
name = "cmp_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [-0.050, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# replication requests and returned child handles, north edge
[[timing.port]]
name = "rep_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [-0.050, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# buffer release to the buffer manager, east edge
[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [-0.050, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# APB bus on pclk, south edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [-0.050, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [-0.050, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# every other port in every mode, clocks and resets included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# sustained workload on uniformly spread handles, from the bench's FIGURE completions_per_kcycle
[[goal]]
figure = "bench_completions_per_kcycle"
min = 3500

# completion to buffer release without contention, from the bench's FIGURE release_latency_cycles
[[goal]]
figure = "bench_release_latency_cycles"
max = 14

# the outline of releases 1.0 to 1.2, die 123.012 x 197.100 um, so that the grade drops into their place
[[goal]]
figure = "die_area_um2"
max = 24246
