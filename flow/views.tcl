# rcs hand-off views

source flow/common.tcl

set corner $::env(VIEW_CORNER)
set views $flow_dir/views
file mkdir $views

# read the routed block with this corner's libraries alone
read_db $flow_dir/final.odb
if {[[ord::get_db] findLib [file rootname [file tail $::env(SLVT_LEF)]]] eq "NULL"} {
    read_lef $::env(SLVT_LEF)
}
if {$corner eq "slow"} {
    set libraries [concat $::env(LIB_FILES) $::env(SLVT_SLOW_LIB_FILES)]
} else {
    set libraries [concat $::env(FAST_LIB_FILES) $::env(SLVT_FAST_LIB_FILES)]
}
foreach lib $libraries {
    read_liberty $lib
}

# Read the constraints without the port drivers: a timing model counts the clock port's driver
# into every arc, and the integrator's own drivers take its place. Ports count from the mean
# clock arrival, as at sign-off.
set constraints [open $::env(SDC_FILE)]
set kept [open $views/rcs_func_undriven.sdc w]
foreach line [split [read $constraints] "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $kept $line }
}
close $constraints
close $kept
set ::clock_tree_built 1
read_sdc $views/rcs_func_undriven.sdc
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

# extract the routed wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/rcs_$corner.spef

# Time on the extracted wires, which reach the timer only through the SPEF.
read_spef $views/rcs_$corner.spef

# write the timing model of this corner, and the abstract once
write_timing_model -library_name rcs_$corner $views/rcs_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $views/rcs.lef
}
puts "views: [glob $views/rcs_$corner.*]"
