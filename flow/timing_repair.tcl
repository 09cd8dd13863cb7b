# rcs timing repair after the clock tree

source flow/corners.tcl
load_after_tree cts {estimate_parasitics -placement}

report_corners "before repair"

# repair limits, then setup
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
report_corners "after setup repair"

# repair hold
repair_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement

report_corners "after hold repair"
lassign [slvt_share] slvt total
puts "SLVT $slvt of $total cells"
global_connect
save_stage timing_repair
