# rcs hand-off constraints

set views $::env(VIEWS_DIR)
set mode $::env(VIEW_SDC_MODE)
set step $::env(VIEW_SDC_STEP)
set flow_sdc $::env(VIEW_SDC_SOURCE)
set view_sdc $views/rcs_$mode.sdc
set slacks_file $::env(VIEW_SDC_SLACKS)
puts "view sdc: $step, $mode mode, from $flow_sdc"

proc fail {detail} {
    puts "FAIL view sdc: $detail"
    puts "failed: view sdc"
    exit 1
}

# read the routed netlist at both corners with its extracted wires
foreach needed [list $views/final.v $views/rcs_slow.spef $views/rcs_fast.spef $flow_sdc] {
    if {![file readable $needed]} { fail "$needed is missing" }
}
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(SLVT_SLOW_LIB_FILES)] { read_liberty -corner slow $lib }
foreach lib [concat $::env(FAST_LIB_FILES) $::env(SLVT_FAST_LIB_FILES)] { read_liberty -corner fast $lib }
read_verilog $views/final.v
link_design rcs
read_spef -corner slow $views/rcs_slow.spef
read_spef -corner fast $views/rcs_fast.spef

# worst setup and hold slack of every port, as one line each
proc slack_text {value} {
    if {[string is double -strict $value]} { return [format %.3f $value] }
    return $value
}

proc port_slacks {} {
    set lines {}
    foreach port [concat [all_inputs] [all_outputs]] {
        lappend lines "[get_full_name $port]\t[slack_text [get_property $port slack_max]]\t[slack_text [get_property $port slack_min]]"
    }
    return [lsort $lines]
}

if {$step eq "write"} {
    # Read the flow's constraints as the layout reads them once the tree stands, so that each
    # clock's port budgets count from its register nearest the mean arrival at both corners.
    set ::clock_tree_built 1
    read_sdc $flow_sdc

    # resolve each budget variable to its clock and reference pin
    set channel [open $flow_sdc]
    set lines [split [read $channel] \n]
    close $channel
    set words {}
    set means {}
    foreach line $lines {
        if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]} $line -> name clock]} {
            set found [at_mean_arrival $clock]
            if {[llength $found] != 4} { fail "the $clock clock has no tree in this session" }
            dict set words $name "-clock $clock -reference_pin \[get_pins {[get_full_name [lindex $found 3]]}\]"
            dict set means $clock [format "%.1f ps at SS, %.1f ps at FF" \
                [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
        }
    }
    if {![dict size $words]} { fail "$flow_sdc names no budget against a mean arrival" }

    # write the constraints with the resolved arguments, and the tree's clocks propagated
    set out {}
    set last_clock 0
    foreach line $lines {
        if {[regexp {^source .*sdc\.tcl} $line]} continue
        if {[regexp {^set (\w+) \[at_mean_arrival } $line -> name]} continue
        if {$line eq "# budgets against the mean clock arrival"} {
            lappend out "# Budgets count from the clock at one register's clock pin, the one nearest the"
            lappend out "# mean arrival of the clock's registers at SS and FF. Those means are:"
            dict for {clock text} $means { lappend out "#   $clock: $text" }
            continue
        }
        dict for {name text} $words { set line [string map [list "{*}\$$name" $text] $line] }
        lappend out $line
        if {[string match "create_clock *" $line]} { set last_clock [llength $out] }
    }
    set out [linsert $out $last_clock "" "# The clock tree is built." "set_propagated_clock \[all_clocks\]"]
    set text [join $out \n]
    foreach word {at_mean_arrival mean_clock_arrival clock_tree_built sdc.tcl "{*}\$"} {
        if {[string first $word $text] >= 0} { fail "the written constraints still hold '$word'" }
    }
    set channel [open $view_sdc w]
    puts -nonewline $channel "# Written from $flow_sdc and the routed netlist by flow/view_sdc.tcl.\n$text"
    close $channel

    set channel [open $slacks_file w]
    puts $channel [join [port_slacks] \n]
    close $channel
    puts "view sdc: wrote $view_sdc and the port slacks of the flow's constraints"
    exit 0
}

# Read the written constraints in a session that has never seen the sign-off helper, and time
# every port as the flow's constraints did.
if {[llength [info commands at_mean_arrival]]} { fail "the helper is loaded before the written constraints" }
read_sdc $view_sdc
if {[llength [info commands at_mean_arrival]]} { fail "$view_sdc loads the sign-off helper" }
if {![file readable $slacks_file]} { fail "$slacks_file is missing" }
set channel [open $slacks_file]
set expected [split [string trim [read $channel]] \n]
close $channel
set found [port_slacks]
if {[llength $found] != [llength $expected]} {
    fail "[llength $found] ports timed against [llength $expected] with the flow's constraints"
}
set differ 0
foreach want $expected got $found {
    if {$want ne $got} {
        if {$differ < 5} { puts "view sdc: differs: flow $want, written $got" }
        incr differ
    }
}
if {$differ} { fail "$differ of [llength $found] ports time otherwise with $view_sdc" }
puts "view sdc: $view_sdc times all [llength $found] ports as the flow's constraints do"
