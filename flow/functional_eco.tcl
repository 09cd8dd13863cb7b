# rcs functional ECO on the routed layout

source flow/corners.tcl
load_after_tree start {estimate_parasitics -placement}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $::env(ECO_EDITS)
set eco_report [open $reports/functional_eco.txt w]

proc note {text} {
    puts $text
    puts $::eco_report $text
    flush $::eco_report
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name in the layout" }
    return $inst
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets $net }
    }
    return $nets
}

# note the pins of every net, to find the wires that the edits touch
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { $iterm getId }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    return [lsort $pins]
}

# take out the fill, and keep every cell of the start where it is
remove_fillers
set start_cells [$block getInsts]
set start_names [dict create]
set start_places [dict create]
foreach inst $start_cells {
    dict set start_names [$inst getName] 1
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set start_pins [dict create]
foreach net [$block getNets] {
    dict set start_pins [$net getName] [net_pins $net]
}
note "start: [llength $start_cells] cells without fill, [dict size $start_pins] nets"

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

# create the new registers and gates, and the nets between the gates
set new_insts {}
foreach entry $eco_flops {
    lassign $entry name master
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "no cell $master" }
    lappend new_insts [odb::dbInst_create $block $cell $name]
}
foreach entry $eco_cells {
    lassign $entry name master
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "no cell $master" }
    lappend new_insts [odb::dbInst_create $block $cell $name]
}
foreach entry $eco_nets {
    odb::dbNet_create $block [lindex $entry 0]
}

# A leaf is the output of a register, macro or gate that the layout already has; a register's
# output that drove nothing gets a net here.
proc leaf_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        net {
            set net [$block findNet $name]
        }
        port {
            set net [[$block findBTerm $name] getNet]
        }
        pin {
            set iterm [[find_inst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[[$iterm getInst] getName]_eco_$pin"]
                $iterm connect $net
            }
        }
    }
    if {$net eq "NULL"} { error "no net for $reference" }
    return $net
}

foreach entry $eco_connections {
    set inst [find_inst [lindex $entry 0]]
    set iterm [$inst findITerm [lindex $entry 1]]
    if {$iterm eq "NULL"} { error "no pin [lindex $entry 1] on [lindex $entry 0]" }
    $iterm connect [leaf_net [lrange $entry 2 end]]
}

# move the changed registers onto their new logic
set old_nets {}
foreach entry $eco_sinks {
    set iterm [[find_inst [lindex $entry 0]] findITerm [lindex $entry 1]]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [leaf_net [lrange $entry 2 end]]
}

# Remove the gates that drive nothing any more, back through their inputs.
proc dead_driver {net} {
    if {[llength [$net getBTerms]]} { return "" }
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { return "" }
        set driver [$iterm getInst]
    }
    if {$driver eq "" || [is_scan_flop $driver]} { return "" }
    set master [$driver getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match ICG* [$master getName]]} { return "" }
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { return "" }
    }
    return $driver
}

set removed {}
while {[llength $old_nets]} {
    set net [lindex $old_nets end]
    set old_nets [lrange $old_nets 0 end-1]
    set driver [dead_driver $net]
    if {$driver eq ""} {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
        continue
    }
    lappend removed "[$driver getName] [[$driver getMaster] getName]"
    set inputs [signal_nets $driver]
    odb::dbInst_destroy $driver
    foreach input $inputs {
        if {$input ne $net && $input ni $old_nets} { lappend old_nets $input }
    }
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
note "edits: [llength $eco_flops] registers and [llength $eco_cells] gates added, [llength $eco_sinks] registers\
    moved onto new logic, [llength $removed] dead gates removed"
foreach line $removed { puts $eco_report "removed $line" }
set start_cells [lmap inst [$block getInsts] {
    expr {[dict exists $start_names [$inst getName]] ? $inst : [continue]}
}]

# Place each new cell at the mean of the pins it connects, each net weighted by its size, a
# few rounds over, so that chains of new gates settle between their fixed ends. A new
# register is also drawn to the registers of its unit on its clock, twice as hard as by a net,
# so that it stays near the leaves of that tree.
set places [dict create]
set anchors [dict create]
foreach entry $eco_flops {
    lassign $entry name master siblings
    set sum_x 0.0
    set sum_y 0.0
    foreach sibling $siblings {
        lassign [center [find_inst $sibling]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    dict set anchors [find_inst $name] [list [expr {$sum_x / [llength $siblings]}] [expr {$sum_y / [llength $siblings]}]]
}
for {set round 0} {$round < 12} {incr round} {
    foreach inst $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set weight 0.0
        foreach net [signal_nets $inst] {
            set others {}
            foreach iterm [$net getITerms] {
                set other [$iterm getInst]
                if {$other eq $inst} continue
                if {[dict exists $places $other]} {
                    lappend others [dict get $places $other]
                } elseif {[dict exists $start_names [$other getName]]} {
                    lappend others [center $other]
                }
            }
            if {![llength $others]} continue
            set share [expr {1.0 / max(1, [llength [$net getITerms]] - 1)}]
            foreach point $others {
                set sum_x [expr {$sum_x + $share * [lindex $point 0]}]
                set sum_y [expr {$sum_y + $share * [lindex $point 1]}]
                set weight [expr {$weight + $share}]
            }
        }
        if {[dict exists $anchors $inst]} {
            lassign [dict get $anchors $inst] x y
            set sum_x [expr {$sum_x + 2.0 * $x}]
            set sum_y [expr {$sum_y + 2.0 * $y}]
            set weight [expr {$weight + 2.0}]
        }
        if {$weight > 0} { dict set places $inst [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]] }
    }
}
foreach inst $new_insts {
    if {![dict exists $places $inst]} { error "[$inst getName] connects to nothing placed" }
    lassign [dict get $places $inst] x y
    set master [$inst getMaster]
    $inst setOrient R0
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# Legalize only what is new: the start's cells are locked meanwhile.
proc legalize_new {} {
    foreach inst $::start_cells {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    foreach inst $::start_cells {
        set status [lindex [dict get $::start_places [$inst getName]] 3]
        $inst setPlacementStatus $status
    }
}
legalize_new

# Clock each new register from a leaf net of its unit's tree: the one whose buffer is nearest,
# with each new sink already on a leaf counted as 10 um more, so that close registers share
# out over the leaves near them. The scan enable comes from a register on that leaf.
proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "clock net [$net getName] has no driver"
}

set leaf_added [dict create]
foreach entry $eco_flops {
    lassign $entry name master siblings
    set inst [find_inst $name]
    set leaves [dict create]
    foreach sibling $siblings {
        set other [find_inst $sibling]
        dict set leaves [[$other findITerm CLK] getNet] $other
    }
    set best ""
    dict for {leaf other} $leaves {
        set added [expr {[dict exists $leaf_added $leaf] ? [dict get $leaf_added $leaf] : 0}]
        set cost [expr {[distance [center $inst] [center [leaf_driver $leaf]]] + [dbu 10] * $added}]
        if {$best eq "" || $cost < $best_cost} {
            set best $leaf
            set best_cost $cost
        }
    }
    dict incr leaf_added $best
    [$inst findITerm CLK] connect $best
    [$inst findITerm SE] connect [[[dict get $leaves $best] findITerm SE] getNet]
}
note "clock: [llength $eco_flops] registers on [dict size $leaf_added] leaf nets"

# trace a scan chain back from its output port
proc trace_chain {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops {}
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_in\[$chain\]"} { return [lreverse $flops] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "chain $chain breaks at [$net getName]" }
        if {[is_scan_flop $driver]} {
            lappend flops $driver
            set net [[$driver findITerm SI] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
}

set chains {}
set chain_of [dict create]
for {set chain 0} {$chain < $::env(SCAN_CHAINS_CORE) + 1} {incr chain} {
    set flops [trace_chain $chain]
    lappend chains $flops
    foreach flop $flops { dict set chain_of $flop $chain }
}

# Stitch each unit's new registers as one run, nearest first, in front of the nearest chain
# register of that unit on clk. A synchronizer's second stage, whose scan input is its own
# data, is never taken, so that no first stage feeds a new register.
set groups [dict create]
foreach entry $eco_flops {
    set name [lindex $entry 0]
    dict lappend groups [string range $name 0 [string first "\\/" $name]-1] [find_inst $name]
}
set lengths [lmap flops $chains { llength $flops }]
dict for {unit flops} $groups {
    set middle [list 0.0 0.0]
    foreach flop $flops {
        set middle [list [expr {[lindex $middle 0] + [lindex [center $flop] 0] / [llength $flops]}] \
            [expr {[lindex $middle 1] + [lindex [center $flop] 1] / [llength $flops]}]]
    }
    set best ""
    dict for {flop chain} $chain_of {
        if {$chain == $::env(SCAN_CHAINS_CORE)} continue
        if {[lindex $lengths $chain] + [llength $flops] > $::env(SCAN_CHAIN_MAX)} continue
        if {[[$flop findITerm SI] getNet] eq [[$flop findITerm D] getNet]} continue
        set gap [distance $middle [center $flop]]
        if {$best eq "" || $gap < $best_gap} {
            set best $flop
            set best_gap $gap
        }
    }
    if {$best eq ""} { error "no chain has room for the new registers of $unit" }

    set order {}
    set here [center $best]
    set left $flops
    while {[llength $left]} {
        set next [lindex $left 0]
        foreach flop $left {
            if {[distance $here [center $flop]] < [distance $here [center $next]]} { set next $flop }
        }
        lappend order $next
        set here [center $next]
        set left [lsearch -all -inline -not -exact $left $next]
    }

    set scan_in [$best findITerm SI]
    set feed [$scan_in getNet]
    $scan_in disconnect
    foreach flop $order {
        [$flop findITerm SI] connect $feed
        set feed [[$flop findITerm QN] getNet]
    }
    $scan_in connect $feed
    set chain [dict get $chain_of $best]
    lset lengths $chain [expr {[lindex $lengths $chain] + [llength $order]}]
    note "scan: $unit, [llength $order] registers in chain $chain ahead of [plain_name $best]"
}

# report the chains as the stitch does
set chain_report [open $reports/scan_chains.txt w]
puts $chain_report [format "%-6s %-5s %6s  %s" chain clock flops "first .. last"]
for {set chain 0} {$chain < $::env(SCAN_CHAINS_CORE) + 1} {incr chain} {
    set flops [trace_chain $chain]
    if {[llength $flops] > $::env(SCAN_CHAIN_MAX)} { error "chain $chain holds [llength $flops] registers" }
    puts $chain_report [format "%-6d %-5s %6d  %s .. %s" $chain [clock_source [lindex $flops 0]] [llength $flops] \
        [plain_name [lindex $flops 0]] [plain_name [lindex $flops end]]]
}
close $chain_report

# Repair the new logic for its loads and paths. The start's cells are left as they are, so
# that repair only adds buffers or sizes new cells, and the clock tree stays.
global_connect
estimate_parasitics -placement
report_corners "edited"
foreach inst $start_cells { $inst setDoNotTouch 1 }
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin 0 -skip_last_gasp
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_last_gasp
set_dont_use $::env(HOLD_CELLS)
foreach inst $start_cells { $inst setDoNotTouch 0 }
legalize_new
report_corners "repaired"

# check that no cell of the start moved
set moved 0
foreach inst $start_cells {
    set was [dict get $start_places [$inst getName]]
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $was 0 2]} { incr moved }
}
if {$moved} { error "$moved cells of the start moved" }

# Drop the wires of every net whose pins changed, and route them again.
set rewired 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} continue
    incr rewired
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
note "route: $rewired nets with new or changed pins"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/functional_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) {*}$::env(ROUTE_TOOL_ARGS) -verbose 1
require_clean_route $reports/functional_eco_drc.rpt

# time the routed result on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corners "routed"
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
note "routed: $limits slew and capacitance violations"

# report the worst paths into the new and changed registers: setup at SS, hold at FF
set endpoints {}
foreach entry [concat $eco_flops $eco_sinks] {
    lappend endpoints [get_pins -of_objects [get_cells [plain_name [find_inst [lindex $entry 0]]]] -filter "direction == input"]
}
set paths $reports/functional_eco_paths.txt
report_checks -path_delay max -scenes slow -to [concat {*}$endpoints] -group_path_count 3 -format end > $paths
report_checks -path_delay min -scenes fast -to [concat {*}$endpoints] -group_path_count 3 -format end >> $paths
report_checks -path_delay max -scenes slow -to [concat {*}$endpoints] -format full_clock_expanded >> $paths
report_checks -path_delay min -scenes fast -to [concat {*}$endpoints] -format full_clock_expanded >> $paths

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]]} { incr added }
}
note "cells: $added added, [llength $removed] removed, none of the start moved"
close $eco_report

global_connect
save_stage eco
