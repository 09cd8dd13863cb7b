# rcs setup budget by path class

source flow/corners.tcl
set start_time [clock seconds]

# read the routed layout with its extracted wires
set spef $flow_dir/eco.spef
if {![file exists $spef]} {
    puts "path budget: FAIL, $spef is missing"
    exit 1
}
puts "path budget: reading $flow_dir/final.odb with $spef"
load_after_tree final [list read_spef $spef]
set macro $::env(MACRO_NAME)
set period [get_property [get_clocks clk] period]

# Liberty arcs of the macro
proc arc_value {pin_from pin_to role} {
    set values {}
    foreach edge [get_timing_edges -from $pin_from -to $pin_to] {
        if {[string match "* $role" [get_property $edge full_name]]} {
            lappend values [get_property $edge delay_max_rise] [get_property $edge delay_max_fall]
        }
    }
    return [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}]
}

set read_delay ""
set write_setup {}
catch {
    set sample [get_full_name [lindex [get_cells -quiet u_child_bank_*/u_sram/u_macro] 0]]
    set read_delay [arc_value [get_pins $sample/rclk] [get_pins "$sample/rdata_out\[0\]"] "Clk to Q"]
    foreach pin {wen_in waddr_in[0] wdata_in[0] wmask_in[0]} {
        set value [arc_value [get_pins $sample/wclk] [get_pins $sample/$pin] setup]
        if {$value ne ""} { lappend write_setup $value }
    }
}
set macro_lib [lsearch -inline $::env(LIB_FILES) */$macro.lib]
puts "path budget: macro $macro from [file tail $macro_lib]"

# registers by instance name, macros included
set registers [all_registers]
set register_names [lmap cell $registers { get_full_name $cell }]

proc registers_in {pattern {exclude ""}} {
    set found {}
    foreach cell $::registers name $::register_names {
        if {[string match $pattern $name] && ($exclude eq "" || ![string match $exclude $name])} {
            lappend found $cell
        }
    }
    return $found
}

proc macro_outputs {patterns} {
    return [get_pins -quiet [lmap pattern $patterns { string cat $pattern /* }] -filter "direction == output"]
}

proc ports_in {ports patterns} {
    set found {}
    foreach port $ports {
        foreach pattern $patterns {
            if {[string match $pattern [get_full_name $port]]} { lappend found $port }
        }
    }
    return $found
}

# Return the worst clk setup path at the slow corner as a dict, with the size of each selection.
# An empty selection finds nothing, since the search would drop that filter and take the whole
# design.
proc worst_path {args} {
    set selected [join [lmap {option value} $args { string cat [string trimleft $option -] " " [llength $value] }] ", "]
    if {$selected eq ""} { set selected "whole design" }
    foreach {option value} $args {
        if {[llength $value] == 0} { return [dict create selected $selected] }
    }
    set ends [find_timing_paths {*}$args -path_group clk -scenes slow -path_delay max \
        -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} { return [dict create selected $selected] }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set stages 0
    foreach point $points {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} { incr stages }
    }
    set start [get_property [lindex $points 0] pin]
    set in_macro ""
    if {![get_property $start is_port]} {
        set instance [get_full_name [get_property $start instance]]
        if {[get_property [get_cells $instance] ref_name] eq $::macro} {
            # The pin's arrival is the latest of every scene. The shift scenes have no wires and
            # the fast ones are faster, so it is the slow scene's.
            set clock_arrival [get_property [get_pins $instance/rclk] arrival_max_rise]
            set in_macro [expr {[get_property [lindex $points 0] arrival] - $clock_arrival}]
        }
    }
    return [dict create selected $selected slack [get_property $end slack] arrival [get_property $end arrival] \
        macro $in_macro stages $stages start [get_full_name $start] \
        end [get_full_name [get_property $end endpoint]]]
}

proc worse {first second} {
    if {![dict exists $first slack]} { return $second }
    if {![dict exists $second slack] || [dict get $first slack] <= [dict get $second slack]} { return $first }
    return $second
}

set rows {}
set failed 0
proc record {label path} {
    if {![dict exists $path slack]} {
        set selected [expr {[dict exists $path selected] ? " ([dict get $path selected])" : ""}]
        puts "path budget: $label: FAIL, no path found$selected"
        lappend ::rows [format "%-24s %s" $label FAIL]
        set ::failed 1
        return
    }
    dict with path {
        set shown [expr {$macro eq "" ? "-" : [format %.1f $macro]}]
        set spent [expr {$macro eq "" ? "no macro" : "macro $shown ps"}]
        puts [format "path budget: %s: slack %.1f ps, arrival %.1f ps, %s, %d stages, %s to %s (%s)" \
            $label $slack $arrival $spent $stages $start $end $selected]
        lappend ::rows [format "%-24s %8.1f %8.1f %7s %6d  %s -> %s" $label $slack $arrival $shown $stages $start $end]
    }
}

# bank read data, one cycle forward
set bank_macros {u_child_bank_*/u_sram/u_macro u_parent_bank_*/u_sram/u_macro}
record "1 bank read" [worst_path -through [macro_outputs $bank_macros] -to $registers]

# token FIFO read data
record "2 fifo read" [worst_path -through [macro_outputs u_cmp_group_*/u_fifo/u_macro]]

# completion crossbar and its feedback
record "3 cmp to child" [worst_path -from [registers_in u_cmp_group_*] -to [registers_in u_child_bank_*]]
record "3 child to cmp" [worst_path -from [registers_in u_child_bank_*] -to [registers_in u_cmp_group_*]]

# chain crossbar
record "4 child to parent" [worst_path -from [registers_in u_child_bank_*] -to [registers_in u_parent_bank_*]]

# conflict queues, each bank to itself
set banks [lsort -unique [lmap name [lsearch -all -inline -regexp $register_names {^u_(child|parent)_bank_\d+/}] {
    lindex [split $name /] 0
}]]
set worst {}
foreach bank $banks {
    set worst [worse $worst [worst_path -from [registers_in $bank/* $bank/u_sram/u_macro] -to [registers_in $bank/*]]]
}
puts "path budget: searched [llength $banks] banks for conflict queue paths"
record "5 conflict queue" $worst

# input ports to registers, registers to output ports
foreach {label patterns} {"6 in cmp_*" {cmp_*} "6 in rep_*" {rep_*} "6 in rel_ready" {rel_ready}} {
    record $label [worst_path -from [ports_in [all_inputs] $patterns] -to $registers]
}
foreach {label patterns} {"6 out cmp_credit" {cmp_credit*} "6 out rep_ready/handles" {rep_ready rep_handles*}
                          "6 out rel_valid/data" {rel_valid rel_data*}} {
    record $label [worst_path -from $registers -to [ports_in [all_outputs] $patterns]]
}

# worst of clk
record "7 overall" [worst_path]

# write the table
set figures [list [format "clk period %.1f ps, mode func, slow corner with the extracted wires of %s" $period $spef]]
if {$read_delay eq "" || [llength $write_setup] == 0} {
    lappend figures "macro $macro: FAIL, its Liberty arcs were not found"
    set failed 1
} else {
    lappend figures [format "macro %s (%s): clock to read data %.1f ps, setup at the write inputs %.1f ps" \
        $macro [file tail $macro_lib] $read_delay [tcl::mathfunc::max {*}$write_setup]]
}
set heading [format "%-24s %8s %8s %7s %6s  %s" class slack arrival macro stages "start -> end"]
set table [join [concat $figures [list "" $heading] $rows] \n]
file mkdir $reports
set file [open $reports/path_budget.txt w]
puts $file $table
close $file
puts "\n$table\n"
puts "path budget: wrote $reports/path_budget.txt in [expr {[clock seconds] - $start_time}] s"
if {$failed} {
    puts "path budget: FAIL"
    exit 1
}
