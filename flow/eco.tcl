# rcs routed timing repair

source flow/corners.tcl

# extract the routed wires, for both corners alike
proc extract_routes {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(FLOW_DIR)/eco.spef
    read_spef $::env(FLOW_DIR)/eco.spef
    read_spef -name routed $::env(FLOW_DIR)/eco.spef
    set ::routed_spef 1
}

load_after_tree detail_route extract_routes
report_corners "routed"

# Repair what the extracted wires still miss, then route the changes. The router keeps the
# wires of every net that no repair touched.
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "routed: $limits slew and capacitance violations"
if {[worst_of_scenes -min] < 0 || [worst_of_scenes -max] < 0 || $limits > 0} {
    global_route -start_incremental
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    repair_timing -setup -setup_margin 0
    repair_hold $::env(ECO_HOLD_MARGIN)
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) {*}$::env(ROUTE_TOOL_ARGS) -verbose 1
    require_clean_route $reports/eco_drc.rpt
    extract_routes
    report_corners "after repair"
}

global_connect
save_stage eco
