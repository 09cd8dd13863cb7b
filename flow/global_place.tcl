# rcs global placement

source flow/common.tcl
load_stage scan_swap

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max > $reports/global_place_slack.txt
report_tns >> $reports/global_place_slack.txt
save_stage global_place
