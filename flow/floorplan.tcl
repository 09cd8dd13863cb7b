# rcs floorplan

source flow/common.tcl

read_libraries
read_verilog $::env(SYNTH_DIR)/$design.v
link_design $design
set block [ord::get_db_block]

# measure cells and macros
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + [instance_area $inst]}]
    }
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]

# Cells go to the first band whose patterns match, and the rest, top-level logic, to the center.
set bands {east port crossbar child parent center}
set band_patterns [dict create \
    east $::env(EAST_CELLS) port $::env(PORT_CELLS) crossbar $::env(CROSSBAR_CELLS) \
    child $::env(CHILD_CELLS) parent $::env(PARENT_CELLS) center $::env(CENTER_CELLS)]
foreach band $bands { dict set band_area $band 0.0 }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [plain_name $inst]
    set home center
    foreach band $bands {
        foreach pattern [dict get $band_patterns $band] {
            if {[string match $pattern $name]} { set home $band; break }
        }
        if {$home ne "center"} break
    }
    dict set band_area $home [expr {[dict get $band_area $home] + [instance_area $inst]}]
}

# Size the core for the target utilization of cells, taps and macros, with the outline
# CORE_ASPECT_RATIO times as tall as wide. Tap area is unknown before the taps are placed,
# so the first pass leaves it out and the second puts in what the first measured.
set util [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set site_width 0.054
set row_pair 0.54
set halo $::env(MACRO_HALO)
set pin_halo $::env(MACRO_HALO_PINS)
set column_width [expr {$macro_width + $halo + $pin_halo}]
set tap_area 0.0

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Move a macro toward its pin side, a site at a time, until its pin column lies a site clear of
# the core's M5 strap pairs. Under a pair the pins lose the M5 tracks that reach them, and the
# router leaves spacing faults along the whole edge.
proc clear_of_straps {left pin_offset step x0} {
    set pitch $::env(PDN_STRAP_PITCH)
    set width $::env(PDN_STRAP_WIDTH)
    set pair [expr {2 * $width + $::env(PDN_STRAP_SPACING)}]
    set first [expr {$x0 + $::env(PDN_STRAP_OFFSET) - $width / 2}]
    while {1} {
        set pin [expr {$left + $pin_offset}]
        set nearest [expr {$first + round(($pin - $first) / $pitch) * $pitch}]
        set clear 1
        foreach strap [list [expr {$nearest - $pitch}] $nearest [expr {$nearest + $pitch}]] {
            if {$pin + 0.024 + abs($step) > $strap && $pin - abs($step) < $strap + $pair} { set clear 0 }
        }
        if {$clear} { return $left }
        set left [expr {$left + $step}]
    }
}

# order each column's macros by bank, north to south
proc by_index {insts} {
    set keyed {}
    foreach inst $insts {
        regexp {(\d+)} [plain_name $inst] -> index
        lappend keyed [list $index $inst]
    }
    return [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
}
set fifo [by_index [instances_matching $::env(FIFO_MACROS)]]
set child [by_index [instances_matching $::env(CHILD_MACROS)]]
set parent [by_index [instances_matching $::env(PARENT_MACROS)]]
if {[llength $fifo] != 4 || [llength $child] != 8 || [llength $parent] != 8} {
    error "macros found: [llength $fifo] FIFO, [llength $child] child, [llength $parent] parent"
}

# Since RTL freeze the outline is fixed by CORE_WIDTH and CORE_HEIGHT, which the area gave then.
set frozen [expr {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""}]
for {set pass 1} {$pass <= 2} {incr pass} {
    if {$frozen} {
        set core_width $::env(CORE_WIDTH)
        set core_height $::env(CORE_HEIGHT)
    } else {
        set core_area [expr {($cell_area + $macro_area + $tap_area) / $util}]
        set core_width [expr {(-1.2 * $margin + sqrt(1.44 * $margin * $margin + 4 * $aspect * $core_area)) / (2 * $aspect)}]
        set core_width [snap $core_width $site_width]
        set core_height [snap [expr {$core_area / $core_width}] $row_pair]
    }
    set x0 $margin
    set y0 $margin
    set x1 [expr {$x0 + $core_width}]
    set y1 [expr {$y0 + $core_height}]
    initialize_floorplan -site $::env(PLACE_SITE) \
        -die_area [list 0 0 [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
        -core_area [list $x0 $y0 $x1 $y1]

    # Band widths share the room left by the five macro columns in proportion to band area. A
    # band narrower than MIN_BAND_WIDTH gets that width, as a routing channel, and the rest share
    # what remains. A grade that keeps another layout's floorplan takes its band widths from that
    # layout's band report (FLOORPLAN_BANDS) instead, so that its macros and pins stand where
    # they stand there.
    set room [expr {$core_width - 5 * $column_width}]
    set floor $::env(MIN_BAND_WIDTH)
    set sharing $bands
    set band_width [dict create]
    if {[info exists ::env(FLOORPLAN_BANDS)] && $::env(FLOORPLAN_BANDS) ne ""} {
        set report [open $::env(FLOORPLAN_BANDS)]
        foreach line [split [read $report] "\n"] {
            if {[llength $line] == 4 && [lindex $line 0] in $bands} {
                dict set band_width [lindex $line 0] [lindex $line 3]
            }
        }
        close $report
        if {[dict size $band_width] != [llength $bands]} {
            error "$::env(FLOORPLAN_BANDS) gives widths for [dict keys $band_width], not for each of $bands"
        }
        set sharing {}
    }
    while {[llength $sharing]} {
        set shared_area 0.0
        foreach band $sharing { set shared_area [expr {$shared_area + [dict get $band_area $band]}] }
        set shared_room [expr {$room - $floor * ([llength $bands] - [llength $sharing])}]
        set narrow {}
        foreach band $sharing {
            set width [expr {$shared_room * [dict get $band_area $band] / $shared_area}]
            if {$width < $floor} { lappend narrow $band }
            dict set band_width $band $width
        }
        if {![llength $narrow]} break
        foreach band $narrow {
            dict set band_width $band $floor
            set sharing [lsearch -all -inline -exact -not $sharing $band]
        }
    }

    # list the columns west to east
    set layout [list \
        [list port [dict get $band_width port]] \
        [list fifo $column_width $fifo R0 west] \
        [list crossbar [dict get $band_width crossbar]] \
        [list child_a $column_width [lrange $child 0 3] MY east] \
        [list child [dict get $band_width child]] \
        [list child_b $column_width [lrange $child 4 7] R0 west] \
        [list center [dict get $band_width center]] \
        [list parent_a $column_width [lrange $parent 0 3] MY east] \
        [list parent [dict get $band_width parent]] \
        [list parent_b $column_width [lrange $parent 4 7] R0 west] \
        [list east [dict get $band_width east]]]

    # Macros sit in four rows, row r centered on the r-th quarter of the core from the north, on a
    # 2.16 um grid that meets both the rows and the M4 tracks of their pins.
    set slice [expr {$core_height / 4}]
    set x $x0
    foreach column $layout {
        lassign $column band width insts orient side
        dict set band_span $band [list $x [expr {$x + $width}]]
        if {$insts ne ""} {
            set left [expr {$side eq "west" ? $x + $pin_halo : $x + $halo}]
            set left [snap $left $site_width]
            if {$side eq "west"} {
                set left [clear_of_straps $left 0.0 -$site_width $x0]
            } else {
                set left [clear_of_straps $left [expr {$macro_width - 0.024}] $site_width $x0]
            }
            for {set row 0} {$row < 4} {incr row} {
                set center [expr {$y1 - ($row + 0.5) * $slice}]
                set bottom [snap [expr {$center - $macro_height / 2}] 2.16]
                place_macro -macro_name [[lindex $insts $row] getName] -location [list $left $bottom] \
                    -orientation $orient -exact
            }
        }
        set x [expr {$x + $width}]
    }

    # cut the rows clear of each halo, and place taps
    tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
        -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $halo -halo_width_y $halo
    set taps {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} { lappend taps $inst }
    }
    set measured [expr {[llength $taps] * [instance_area [lindex $taps 0]]}]
    set reached [expr {($cell_area + $macro_area + $measured) / ($core_width * $core_height)}]
    puts "floorplan pass $pass: core [format %.3f $core_width] x [format %.3f $core_height] um,\
        [llength $taps] taps, utilization [format %.2f [expr {100 * $reached}]]%"
    if {abs($reached - $util) < 0.002 || $pass == 2} break

    foreach inst $taps { odb::dbInst_destroy $inst }
    foreach inst $macros { $inst setPlacementStatus PLACED }
    set tap_area $measured
}

# report the bands, with widths to 1e-6 um so that a grade can take them over exactly
set out [open $reports/floorplan_bands.txt w]
puts $out [format "%-10s %10s %12s %12s" band "area um2" "x0 um" "width um"]
foreach column $layout {
    set band [lindex $column 0]
    lassign [dict get $band_span $band] left right
    set area [expr {[dict exists $band_area $band] ? [dict get $band_area $band] : 0.0}]
    puts $out [format "%-10s %10.1f %12.6f %12.6f" $band $area $left [expr {$right - $left}]]
}
puts $out [format "cells %.1f um2, macros %.1f um2, taps %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
    $cell_area $macro_area $measured $core_width $core_height [expr {100 * $reached}]]
close $out
puts [exec cat $reports/floorplan_bands.txt]

# block the halos, where the rows are already cut
foreach inst $macros {
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
        [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
}

# make the routing tracks
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# spread pins evenly over a span, on the tracks of their edge's layer
proc track_positions {layer direction low high count} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $tech_layer]
    if {$direction eq "y"} {
        set origin [microns [lindex [$grid getGridPatternY 0] 0]]
        set pitch [microns [lindex [$grid getGridPatternY 0] 2]]
    } else {
        set origin [microns [lindex [$grid getGridPatternX 0] 0]]
        set pitch [microns [lindex [$grid getGridPatternX 0] 2]]
    }
    set step [expr {($high - $low) / $count}]
    set positions {}
    for {set i 0} {$i < $count} {incr i} {
        set at [expr {$low + ($i + 0.5) * $step}]
        lappend positions [expr {$origin + round(($at - $origin) / $pitch) * $pitch}]
    }
    return $positions
}

proc place_edge {side pins low high} {
    set layer [expr {$side in {west east} ? $::env(IO_PLACER_H) : $::env(IO_PLACER_V)}]
    set direction [expr {$side in {west east} ? "y" : "x"}]
    set die [[ord::get_db_block] getDieArea]
    set positions [track_positions $layer $direction $low $high [llength $pins]]
    foreach pin $pins at $positions {
        switch $side {
            west { set location [list 0 $at] }
            east { set location [list [microns [$die xMax]] $at] }
            north { set location [list $at [microns [$die yMax]]] }
            south { set location [list $at 0] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    }
}

proc bus {name} {
    return [lsort -dictionary [lmap port [get_ports $name] { get_name $port }]]
}

# place the completion ports west in port order, port 0 at the north
set valid [bus cmp_valid*]
set token [bus cmp_token*]
set credit [bus cmp_credit*]
set port_span [expr {$core_height / [llength $valid]}]
for {set port 0} {$port < [llength $valid]} {incr port} {
    set pins [concat [lindex $valid $port] [lrange $token [expr {32 * $port}] [expr {32 * $port + 31}]] \
        [lindex $credit $port]]
    set top [expr {$y1 - $port * $port_span}]
    place_edge west [lreverse $pins] [expr {$top - $port_span}] $top
}

# place replication north over the center strip
set rep_pins [concat rep_valid [bus rep_data*] rep_ready [bus rep_handles*]]
lassign [dict get $band_span center] center_left center_right
set center [expr {($center_left + $center_right) / 2}]
set half [expr {max(($center_right - $center_left) / 2, [llength $rep_pins] * 0.072)}]
place_edge north $rep_pins [expr {$center - $half}] [expr {$center + $half}]

# place releases east at mid height
set rel_pins [concat rel_valid [bus rel_data*] rel_ready]
set middle [expr {($y0 + $y1) / 2}]
set half [expr {[llength $rel_pins] * 0.096}]
place_edge east [lreverse $rel_pins] [expr {$middle - $half}] [expr {$middle + $half}]

# place clocks, resets, APB and the pclk chain's scan ports south under the center strip
set apb_pins [concat clk rst_n scan_en pclk presetn apb_psel apb_penable apb_pwrite [bus apb_paddr*] \
    [bus apb_pwdata*] [bus apb_prdata*] apb_pready apb_pslverr "scan_in\[23\]" "scan_out\[23\]"]
set half [expr {max(($center_right - $center_left) / 2, [llength $apb_pins] * 0.072)}]
set south_left [expr {$center - $half}]
set south_right [expr {$center + $half}]
place_edge south $apb_pins $south_left $south_right

# place the core chains' scan ports south, in chain order west to east beside the center
set west_share [expr {($south_left - $x0) / ($core_width - 2 * $half)}]
set west_chains [expr {round(23 * $west_share)}]
set scan_pins {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge south [lrange $scan_pins 0 [expr {2 * $west_chains - 1}]] $x0 $south_left
place_edge south [lrange $scan_pins [expr {2 * $west_chains}] end] $south_right $x1

save_stage floorplan
save_def floorplan
