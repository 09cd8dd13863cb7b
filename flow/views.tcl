# rcs hand-off views

source flow/common.tcl

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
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

# Read the mode's constraints without the port drivers: a timing model counts the clock port's
# driver into every arc, and the integrator's own drivers take its place. Ports count from the
# mean clock arrival, as at sign-off.
set constraints [open [expr {$mode eq "func" ? $::env(SDC_FILE) : $::env(SHIFT_SDC_FILE)}]]
set kept [open $flow_dir/rcs_${mode}_undriven.sdc w]
foreach line [split [read $constraints] "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $kept $line }
}
close $constraints
close $kept
set ::clock_tree_built 1
read_sdc $flow_dir/rcs_${mode}_undriven.sdc
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

# extract the routed wires once a corner, in the functional session
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $views/rcs_$corner.spef
}

# Time on the extracted wires, which reach the timer only through the SPEF.
read_spef $views/rcs_$corner.spef

# write the timing model of this mode and corner, and the abstract once
set model [expr {$mode eq "func" ? "rcs_$corner" : "rcs_shift_$corner"}]
write_timing_model -library_name $model $views/$model.lib
if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef $views/rcs.lef
}

# The abstract writer gives the block's own wiring as obstructions, which leaves room for a top's
# wires inside the block and hems in the pins. Replace them by a cover of each signal layer, open
# two pitches round each pin of that layer, and the M8 supply straps. The M9 straps are the
# supply pins.
if {$corner eq "slow" && $mode eq "func"} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set channel [open $views/rcs.lef]
    set text [read $channel]
    close $channel
    set start [string first "\n  OBS\n" $text]
    if {$start < 0} {
        puts "views: the abstract has no obstruction section"
        exit 1
    }
    set cover "  OBS\n"
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        set clearance [expr {2 * [[$tech findLayer $layer] getPitch]}]
        set open [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne $layer} continue
                    set open [odb::subtractSet $open [odb::newSetFromRect [expr {[$box xMin] - $clearance}] \
                        [expr {[$box yMin] - $clearance}] [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]]
                }
            }
        }
        append cover "    LAYER $layer ;\n"
        foreach rect [odb::getRectangles $open] {
            append cover [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [microns [$rect xMin]] [microns [$rect yMin]] \
                [microns [$rect xMax]] [microns [$rect yMax]]]
        }
    }
    append cover "    LAYER M8 ;\n"
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
                append cover [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [microns [$box xMin]] [microns [$box yMin]] \
                    [microns [$box xMax]] [microns [$box yMax]]]
            }
        }
    }
    append cover "  END\nEND [$block getName]\n\nEND LIBRARY\n"
    set channel [open $views/rcs.lef w]
    puts -nonewline $channel "[string range $text 0 $start]$cover"
    close $channel
}
puts "views: $views/$model.lib"

# The model writer times the inputs' setup checks without the arcs that start at another output
# of a cell, such as the full adder's CON to SN. With VIEW_SETUP_ARCS at 1, time each input behind
# such an arc with and without them at the model's data slews, and write both setup times beside
# the model, for the corrections to add the difference.
if {[info exists ::env(VIEW_SETUP_ARCS)] && $::env(VIEW_SETUP_ARCS) eq "1"} {
    # find the arcs that start at an output
    set left_out {}
    foreach lib_cell [get_lib_cells */*] {
        foreach arc_set [$lib_cell timing_arc_sets] {
            if {[get_property [$arc_set from] direction] eq "output"} {
                lappend left_out [list $lib_cell [get_name [$arc_set from]] [get_name [$arc_set to]]]
            }
        }
    }
    set left_out [lsort -unique $left_out]

    # list the inputs behind them
    set behind {}
    foreach arc $left_out {
        lassign $arc lib_cell from to
        set cells [get_cells -quiet -filter "ref_name == [get_name $lib_cell]" *]
        if {[llength $cells]} {
            lappend behind {*}[get_pins -of_objects $cells -filter "lib_pin_name == $to"]
        }
    }
    set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
    set inputs {}
    if {[llength $behind]} {
        set input_names [lmap port [all_inputs] { get_full_name $port }]
        foreach start [get_fanin -to $behind -startpoints_only -flat] {
            set name [get_full_name $start]
            if {$name in $input_names && $name ni $clock_ports} { lappend inputs $name }
        }
    }
    set inputs [lsort -unique $inputs]
    puts "views: [llength $left_out] arcs start at an output, [llength $behind] pins behind them,\
        [llength $inputs] inputs in their cones"

    # Time the inputs from each clock alone, free of the constraints' exceptions, as the writer
    # does. The setup time is the delay from the port to the register less its clock arrival,
    # plus the register's setup time.
    set setup_file [open $views/${model}_setup_arcs.tsv w]
    puts $setup_file [join {port clock edge slew with_arcs without_arcs} \t]
    set largest {0 ""}
    if {[llength $inputs]} {
        set ports [get_ports $inputs]
        unset_path_exceptions -from $ports
        foreach clock [all_clocks] {
            set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
            set_input_delay 0 -clock $clock $ports
            set setup {}
            foreach slew {0 5 10 20 40 80 160 320} {
                set_input_transition $slew $ports
                foreach state {with_arcs without_arcs} {
                    if {$state eq "without_arcs"} {
                        foreach arc $left_out {
                            lassign $arc lib_cell from to
                            set_disable_timing -from $from -to $to $lib_cell
                        }
                    }
                    foreach name $inputs {
                        foreach edge {rise fall} {
                            foreach end [find_timing_paths -${edge}_from [get_ports $name] -path_delay max \
                                    -group_path_count 1 -endpoint_path_count 1] {
                                if {![$end is_check] || [get_name [$end target_clk]] ne [get_name $clock]} continue
                                set start_arrival [get_property [lindex [get_property $end points] 0] arrival]
                                set value [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start_arrival \
                                    - [sta::time_sta_ui [$end target_clk_delay]] + [sta::time_sta_ui [$end margin]]}]
                                dict set setup [list $name $edge $slew] $state $value
                            }
                        }
                    }
                }
                foreach arc $left_out {
                    lassign $arc lib_cell from to
                    unset_disable_timing -from $from -to $to $lib_cell
                }
            }
            unset_input_delay -clock $clock $ports

            # write both setup times of each input, edge and slew
            dict for {key times} $setup {
                if {[dict size $times] != 2} {
                    puts "views: $key of clock $clock_port was timed in one state only"
                    exit 1
                }
                lassign $key name edge slew
                set with_arcs [dict get $times with_arcs]
                set without_arcs [dict get $times without_arcs]
                puts $setup_file [join [list $name $clock_port $edge $slew [format %.3f $with_arcs] \
                    [format %.3f $without_arcs]] \t]
                if {$with_arcs - $without_arcs > [lindex $largest 0]} {
                    set largest [list [expr {$with_arcs - $without_arcs}] "$name $edge at $slew ps"]
                }
            }
        }
    }
    close $setup_file
    puts [format "views: %s, setup times up to %.2f ps later with the arcs %s" $views/${model}_setup_arcs.tsv \
        {*}$largest]
}
