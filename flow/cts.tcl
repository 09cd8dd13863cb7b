# rcs clock tree

source flow/corners.tcl
load_corners detail_place
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Buffer every output port that logic drives directly. Port buffering passes over outputs that
# case analysis holds constant in functional use, such as the gated scan outputs.
foreach port [get_ports -filter "direction == output"] {
    set net [get_nets -of_objects $port]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {![llength $driver] || [string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} continue
    set box [[$block findBTerm [get_name $port]] getBBox]
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_name $net] \
        -location [list [microns [$box xMin]] [microns [$box yMax]]] -buffer_name port_buffer -net_name port_buffer
}

# With KEEP_PORT_DRIVERS, each port keeps its buffer: no later repair buffers the net between
# pin and buffer or turns an input's buffer into a delay cell, and hold repair puts its delay
# cells behind an input's buffer and in front of an output's.
if {[info exists ::env(KEEP_PORT_DRIVERS)] && $::env(KEEP_PORT_DRIVERS) eq "1"} {
    set clock_ports [lmap clock [all_clocks] { get_name [get_property $clock sources] }]
    set kept_buffers 0
    foreach port [get_ports -filter "direction == output"] {
        [[$block findBTerm [get_name $port]] getNet] setDoNotTouch 1
    }
    foreach port [get_ports -filter "direction == input"] {
        if {[get_name $port] in $clock_ports} continue
        set net [[$block findBTerm [get_name $port]] getNet]
        $net setDoNotTouch 1
        foreach term [$net getITerms] {
            if {[string match BUF* [[[$term getInst] getMaster] getName]]} {
                [$term getInst] setDoNotTouch 1
                incr kept_buffers
            }
        }
    }
    puts "port nets kept: [llength [get_ports]] less [llength $clock_ports] clocks, $kept_buffers input buffers"
}

# Put the root buffer at mid height in the center strip, from where the tree reaches both macro
# sides and both ends of the core alike. The clk port lies under the strip at the south edge.
set child_east 0.0
foreach inst [instances_matching $::env(CHILD_MACROS)] {
    set child_east [expr {max($child_east, [microns [[$inst getBBox] xMax]])}]
}
set parent_west 1e9
foreach inst [instances_matching $::env(PARENT_MACROS)] {
    set parent_west [expr {min($parent_west, [microns [[$inst getBBox] xMin]])}]
}
set strip_x [expr {($child_east + $parent_west) / 2}]
set core [$block getCoreArea]
set middle_y [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2}]
set root [insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -net clk \
    -location [list $strip_x $middle_y] -buffer_name clock_root -net_name clock_root]
set_dont_touch $root

# Give each macro a leaf buffer of its own beside its clock pins, which sit at the north end of
# the pin edge. The buffer's input is then one sink of the tree, balanced with the flops, and the
# tree builder is kept off the net behind it.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [plain_name $inst]
    set pin [[$inst findITerm rclk] getBBox]
    set step [expr {[$inst getOrient] eq "MY" ? 1.0 : -1.5}]
    set leaf [insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) \
        -load_pins [get_pins [list $name/rclk $name/wclk]] \
        -location [list [expr {[microns [$pin xMin]] + $step}] [microns [$pin yMin]]] \
        -buffer_name macro_clock -net_name macro_clock]
    set_dont_touch $leaf
    set_cts_config -skip_nets [get_name [get_nets -of_objects [get_pins [list $name/rclk]]]]
}
detailed_placement

# build the tree
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
    {*}$::env(CTS_TOOL_ARGS)
detailed_placement

# Delay each clock at its port, a buffer at a time, while the latest sink at SS stays within the
# common figure that the neighbours build their trees to. Their port registers then see the same edge as
# this block's, so the ports need no skew budget. The targets are placement estimates.
set_propagated_clock [all_clocks]
proc latest_sink {clock} {
    estimate_parasitics -placement
    with_output_to_variable text { report_clock_latency -clock $clock -corner slow }
    if {![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $text -> early late]} {
        error "no latency of $clock in the report:\n$text"
    }
    return $late
}
foreach {clock target} $::env(CLOCK_LATEST_TARGET) {
    set box [[$block findBTerm $clock] getBBox]
    set location [list [microns [$box xMin]] [expr {[microns [$box yMax]] + 2.0}]]
    set latest [latest_sink $clock]
    set step 15.0
    set count 0
    while {$latest + $step <= $target} {
        set delay [insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -net $clock -location $location \
            -buffer_name ${clock}_delay -net_name ${clock}_delay]
        set_dont_touch $delay
        set next [latest_sink $clock]
        set step [expr {$next - $latest}]
        set latest $next
        incr count
    }
    puts [format "%s: %d delay buffers at the port, latest sink %.1f ps at SS (placement estimate)" \
        $clock $count $latest]
}
detailed_placement

# report the tree before repair
estimate_parasitics -placement
report_clock_latency -clock clk -corner slow > $reports/cts_latency.txt
report_clock_latency -clock clk -corner fast >> $reports/cts_latency.txt

save_stage cts
