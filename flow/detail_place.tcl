# rcs detailed placement

source flow/common.tcl
load_stage scan_stitch
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# buffer ports, then repair slew, capacitance and fan-out
buffer_ports -inputs -outputs
repair_design

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# check every cell on the grid
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/placed_grid_$net.rpt
}

save_stage detail_place
save_def detail_place
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $flow_dir/detail_place.v
