# rcs release 1.3, the 1 GHz grade: the settings that differ from release 1.0's (flow/settings.mk)

# constraints at a 1,000 ps core clock
export SDC_FILE = grade/1ghz/rcs_func.sdc
export SHIFT_SDC_FILE = grade/1ghz/rcs_shift.sdc

# The grade keeps release 1.0's floorplan bands, so that its macros and pins stand where they
# stand in releases 1.0 to 1.2; make passes release 1.0's band report as FLOORPLAN_BANDS.
export FLOORPLAN_BANDS

# The grade's routed tree came out 12 ps under the placement estimate of its latest clk sink,
# against the 20 ps that release 1.0's figure allows for, so its figure is 350 ps less 5 ps of
# margin plus 12 ps.
export CLOCK_LATEST_TARGET = clk 357 pclk 345

# Each output's port buffer stays its driver: hold repair, which holds the outputs to their
# budgets in the grade's own flow, puts its delay cells in front of the buffer.
export KEEP_PORT_DRIVERS = 1

# The slice harness's listed misses of the grade's timing models against the flat block
VIEW_TIMING_KNOWN = grade/1ghz/view_timing_known.txt

# The grade runs beside the releases' chain in make signoff and make test, on seven threads of
# its own, always seven so that its runs repeat.
export NUM_CORES = 7
