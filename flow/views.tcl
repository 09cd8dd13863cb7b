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
set kept [open $views/rcs_${mode}_undriven.sdc w]
foreach line [split [read $constraints] "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $kept $line }
}
close $constraints
close $kept
set ::clock_tree_built 1
read_sdc $views/rcs_${mode}_undriven.sdc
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
