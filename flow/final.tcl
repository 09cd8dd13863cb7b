# rcs final layout

source flow/corners.tcl
read_db $flow_dir/eco.odb

# drop the M5 obstructions over the pin columns, which served the router alone
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} { odb::dbObstruction_destroy $obstruction }
}

# fill the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# check the routes once more, fill included
drt::check_drc -output_file $reports/final_drc.rpt
require_clean_route $reports/final_drc.rpt

save_stage final
save_def final
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $flow_dir/final.v
