# rcs global route

source flow/corners.tcl
load_after_tree timing_repair {estimate_parasitics -placement}

# Keep M5 off the pin column of each macro whose pins face west. A pin reached from an M5 track
# above it gets an M4 patch that runs into the macro's own M4 supply stripe 24 nm beyond the pin,
# and along a column where the router chose that access it left hundreds of spacing faults.
# Without M5 there, every pin is reached on M4 from the halo, as at the mirrored macros, whose
# pin column lies under an M5 strap of their grid. The final stage removes these obstructions.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] eq "MY"} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m5 [expr {[$box xMin] - [dbu 0.1]}] [$box yMin] \
        [expr {[$box xMin] + [dbu 0.1]}] [$box yMax]
}

# route signals on M2 to M7 and the clock on M5 to M7, where its wires were estimated
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_WIRE_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $reports/congestion.rpt -verbose

# time on the routes
estimate_parasitics -global_routing
report_corners "global route"

# repair on the routes, then legalize and route the changes
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_corners "global route repaired"
lassign [slvt_share] slvt total
puts "SLVT $slvt of $total cells"

global_connect
save_stage global_route
