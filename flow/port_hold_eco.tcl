# rcs output hold ECO on the routed layout

source flow/corners.tcl

# time the routed start on its extracted wires
proc extract_routes {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(FLOW_DIR)/port_hold.spef
    read_spef $::env(FLOW_DIR)/port_hold.spef
    read_spef -name routed $::env(FLOW_DIR)/port_hold.spef
    set ::routed_spef 1
}

load_after_tree start extract_routes
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set eco_report [open $reports/port_hold_eco.txt w]

proc note {text} {
    puts $text
    puts $::eco_report $text
    flush $::eco_report
}

# Each output and the mode that times its hold: the functional outputs in func, the scan
# outputs in shift.
set outputs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set name [$bterm getName]
    set mode [expr {[string match scan_out* $name] ? "shift" : "func"}]
    lappend outputs [list $name $mode]
}
set outputs [lsort -dictionary -index 0 $outputs]

# worst hold slack at a port in its mode, over both corners
proc port_hold_slack {port mode} {
    set scenes [expr {$mode eq "func" ? {slow fast} : {shift_slow shift_fast}}]
    set worst ""
    foreach scene $scenes {
        foreach path [find_timing_paths -to [get_ports $port] -path_delay min -scenes $scene -group_path_count 1] {
            set slack [sta::time_sta_ui [$path slack]]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    if {$worst eq ""} { error "no hold path reaches $port in $mode mode" }
    return $worst
}

# the port buffer that drives an output, which must drive nothing else; repair may have sized it
proc port_buffer {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            error "$port shares its net with [[$iterm getInst] getName]"
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "$port is not driven by a port buffer"
    }
    return $driver
}

# take out the fill, and note where every cell of the start stands
remove_fillers
set start_cells [$block getInsts]
set start_places [dict create]
foreach inst $start_cells {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
note "start: [llength $start_cells] cells without fill, [llength $outputs] outputs"
report_corners "start"

# Hold before the edits, by output group
proc group_of {port} {
    regexp {^([a-z]+_)} $port -> group
    return $group
}
proc report_groups {label} {
    set worst [dict create]
    foreach output $::outputs {
        lassign $output port mode
        set group [group_of $port]
        set slack [port_hold_slack $port $mode]
        if {![dict exists $worst $group] || $slack < [dict get $worst $group]} { dict set worst $group $slack }
    }
    note "$label: worst output hold in ps: [join [lmap {group slack} $worst { format "%s %.1f" $group $slack }] {, }]"
}
report_groups "start"

# Keep M5 off the west-facing macro pin columns while routing, as the routed layout was made.
# The final stage removes these obstructions.
set m5 [$tech findLayer M5]
foreach inst $start_cells {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] eq "MY"} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m5 [expr {[$box xMin] - [dbu 0.1]}] [$box yMin] \
        [expr {[$box xMin] + [dbu 0.1]}] [$box yMax]
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_WIRE_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

# Put delay cells in front of each output's port buffer, one at a time, until the output holds
# by the margin. The buffer stays the port's driver, and each cell stands beside it.
set delay_cell $::env(PORT_HOLD_CELL)
unset_dont_use $delay_cell
set added {}
set beside {}
set changed_nets {}
foreach output $outputs {
    lassign $output port mode
    set buffer [port_buffer $port]
    set input [$buffer findITerm A]
    set slack [port_hold_slack $port $mode]
    set count 0
    while {$slack < $::env(PORT_HOLD_MARGIN)} {
        if {$count == $::env(PORT_HOLD_CELLS_MAX)} {
            error [format "%s holds by %.1f ps after %d delay cells" $port $slack $count]
        }
        set net [$input getNet]
        lappend changed_nets [$net getName]
        set location [$buffer getLocation]
        set name "port_hold_[llength $added]"
        insert_buffer -buffer_cell $delay_cell -net [$net getName] -load_pins [list [plain_name $buffer]/A] \
            -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
            -buffer_name $name -net_name "${name}_net"
        set cell [[$input getNet] getFirstOutput]
        if {$cell eq "NULL"} { error "no delay cell in front of [$buffer getName]" }
        set cell [$cell getInst]
        lappend added $cell
        lappend beside $cell $buffer
        incr count
        set slack [port_hold_slack $port $mode]
    }
    if {$count} { note [format "%-18s %s mode, %d delay cells, hold %.1f ps" $port $mode $count $slack] }
}
set_dont_use $delay_cell
note "edits: [llength $added] delay cells on [llength [lsort -unique $changed_nets]] nets"

# Legalize only the delay cells: the start's cells are locked meanwhile.
foreach inst $start_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst $start_cells {
    $inst setPlacementStatus [lindex [dict get $start_places [$inst getName]] 3]
}
set moved 0
foreach inst $start_cells {
    set was [dict get $start_places [$inst getName]]
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $was 0 2]} { incr moved }
}
if {$moved} { error "$moved cells of the start moved" }
set farthest 0
foreach {inst buffer} $beside {
    set gap [expr {abs([lindex [$inst getLocation] 0] - [lindex [$buffer getLocation] 0]) \
        + abs([lindex [$inst getLocation] 1] - [lindex [$buffer getLocation] 1])}]
    set farthest [expr {max($farthest, $gap)}]
}
note [format "placed: each delay cell within %.2f um of its port buffer" [microns $farthest]]
global_connect

# Drop the wires of each net whose pins changed, and route them again.
foreach name [lsort -unique $changed_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/port_hold_congestion.rpt
detailed_route -output_drc $reports/port_hold_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) {*}$::env(ROUTE_TOOL_ARGS) -verbose 1
require_clean_route $reports/port_hold_drc.rpt

# time the routed result on extracted wires
extract_routes
report_corners "routed"
report_groups "routed"
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
note "routed: $limits slew and capacitance violations"
note "cells: [llength $added] added, none of the start moved"
close $eco_report

global_connect
save_stage eco
