# rcs detailed route

source flow/corners.tcl
load_after_tree global_route {estimate_parasitics -global_routing}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_WIRE_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route within the time limit, which ends a run that does not converge, and stop on what the
# router leaves.
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) {*}$::env(ROUTE_TOOL_ARGS) -verbose 1
require_clean_route $reports/route_drc.rpt
save_stage detail_route
