# rcs port timing against the neighbours' clock arrivals

source flow/common.tcl
source /opt/signoff/sdc.tcl
set corner $::env(PORT_WINDOW_CORNER)
set mode $::env(PORT_WINDOW_MODE)
set layout $::env(PORT_WINDOW_DEF)
set out_file $::env(PORT_WINDOW_OUT)
set neighbour [expr {double($::env(PORT_WINDOW_NEIGHBOUR))}]
# The neighbours' port register, whose setup and hold times the outputs must meet, as in the
# slice harness of scripts/view_timing.tcl.
set neighbour_cell [expr {[info exists ::env(PORT_WINDOW_NEIGHBOUR_CELL)] && $::env(PORT_WINDOW_NEIGHBOUR_CELL) ne ""
    ? $::env(PORT_WINDOW_NEIGHBOUR_CELL) : "DFFHQNx1_ASAP7_75t_L"}]
set neighbour_pin D
set neighbour_clock_pin CLK
# A slack under zero with the outside clock at the neighbour's figure fails the run unless the
# check is "listed", which reports it and lists the interfaces that miss (releases 1.0 and 1.1,
# whose APB outputs miss hold at FF). Misses at this block's own arrivals always fail.
set check_mode [expr {[info exists ::env(PORT_WINDOW_CHECK)] && $::env(PORT_WINDOW_CHECK) ne ""
    ? $::env(PORT_WINDOW_CHECK) : "enforced"}]
if {$check_mode ni {enforced listed}} {
    puts "FAIL settings: PORT_WINDOW_CHECK is $check_mode, not enforced or listed"
    puts "failed: settings"
    exit 1
}

# interfaces of each mode: name, port patterns, the clock that times them
set interfaces(func) {
    {cmp_ {cmp_valid[*] cmp_token[*] cmp_credit[*]} clk}
    {rep_ {rep_valid rep_data[*] rep_ready rep_handles[*]} clk}
    {rel_ {rel_ready rel_valid rel_data[*]} clk}
    {apb_ {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr} pclk}
}
set core_scan {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set interfaces(shift) [list [list scan_ $core_scan clk] {scan_ {scan_in[23] scan_out[23]} pclk}]

# read the routed layout at one corner
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SLVT_LEF)
read_lef $::env(MACRO_LEF)
if {$corner eq "slow"} {
    set libs [concat $::env(LIB_FILES) $::env(SLVT_SLOW_LIB_FILES)]
} else {
    set libs [concat $::env(FAST_LIB_FILES) $::env(SLVT_FAST_LIB_FILES)]
}
foreach lib $libs {
    read_liberty $lib
}

# The neighbour register's setup and hold tables on its data pin against its clock pin, from the
# first of the corner's libraries that holds the cell: {setup|hold {rise|fall TABLE}}, for a
# rising or falling data pin. A table is a dict of its axes, data and clock slew in ps (empty
# for an axis that it lacks), and its rows of values in ps, one for each data slew.
proc liberty_text {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match "*.gz" $path]} { set data [zlib gunzip $data] }
    return $data
}

# the index of the brace that closes the group whose brace opens at the index given
proc group_end {text open} {
    set depth 0
    set at $open
    while {[regexp -start $at -indices {[{}]} $text found]} {
        set at [lindex $found 0]
        if {[string index $text $at] eq "\{"} { incr depth } elseif {[incr depth -1] == 0} { return $at }
        incr at
    }
    error "a group opened at $open is not closed"
}

# {name body} of each group of the kind given in the text, at any depth
proc liberty_groups {text kind} {
    set found {}
    set at 0
    while {[regexp -start $at -indices "(?:^|\\W)$kind\\s*\\(\\s*\"?(\[^)\"\]*)\"?\\s*\\)\\s*(\[\{\])" $text -> name open]} {
        set end [group_end $text [lindex $open 0]]
        lappend found [list [string range $text {*}$name] [string range $text [expr {[lindex $open 0] + 1}] [expr {$end - 1}]]]
        set at [expr {[lindex $open 0] + 1}]
    }
    return $found
}

proc liberty_attribute {body name} {
    if {[regexp "(?:^|\\W)$name\\s*:\\s*\"?(\[^;\"\]*)\"?\\s*;" $body -> value]} { return [string trim $value] }
    return ""
}

proc liberty_numbers {body name} {
    if {![regexp "(?:^|\\W)$name\\s*\\((\[^)\]*)\\)" $body -> list]} { return "" }
    set rows {}
    foreach {-> row} [regexp -all -inline {"([^"]*)"} $list] {
        lappend rows [lmap value [split $row ,] { expr {double([string trim $value])} }]
    }
    return $rows
}

proc neighbour_tables {libs cell pin clock_pin} {
    foreach lib $libs {
        set text [liberty_text $lib]
        if {![regexp -indices "(?:^|\\W)cell\\s*\\(\\s*\"?$cell\"?\\s*\\)\\s*(\[\{\])" $text -> open]} continue
        set unit [liberty_attribute $text time_unit]
        if {![regexp {^(\d*\.?\d+)\s*(ps|ns)$} $unit -> scale unit_name]} {
            error "$lib: time unit \"$unit\" is not in ps or ns"
        }
        set scale [expr {$scale * ($unit_name eq "ns" ? 1000.0 : 1.0)}]
        set templates [dict create]
        foreach group [liberty_groups $text lu_table_template] {
            lassign $group name body
            dict set templates $name [dict create variable_1 [liberty_attribute $body variable_1] \
                variable_2 [liberty_attribute $body variable_2] \
                index_1 [lindex [liberty_numbers $body index_1] 0] index_2 [lindex [liberty_numbers $body index_2] 0]]
        }
        set cell_body [string range $text [lindex $open 0] [group_end $text [lindex $open 0]]]
        set tables [dict create]
        foreach group [liberty_groups $cell_body pin] {
            lassign $group name body
            if {$name ne $pin} continue
            foreach timing [liberty_groups $body timing] {
                set timing_body [lindex $timing 1]
                if {[liberty_attribute $timing_body related_pin] ne $clock_pin} continue
                set type [liberty_attribute $timing_body timing_type]
                if {$type ni {setup_rising hold_rising}} continue
                foreach edge {rise fall} {
                    foreach table [liberty_groups $timing_body ${edge}_constraint] {
                        lassign $table template table_body
                        # each axis as data or clock slew in ps, the rows running over data slew
                        set data {}
                        set clock {}
                        set rows [lmap row [liberty_numbers $table_body values] { lmap value $row { expr {$value * $scale} } }]
                        if {$template ne "scalar"} {
                            if {![dict exists $templates $template]} { error "$lib: table template $template is not defined" }
                            set variables {}
                            foreach number {1 2} {
                                set variable [dict get $templates $template variable_$number]
                                if {$variable eq ""} continue
                                set index [lindex [liberty_numbers $table_body index_$number] 0]
                                if {$index eq ""} { set index [dict get $templates $template index_$number] }
                                set index [lmap value $index { expr {$value * $scale} }]
                                switch $variable {
                                    constrained_pin_transition { set data $index }
                                    related_pin_transition { set clock $index }
                                    default { error "$lib: $cell $pin $type table has the axis $variable" }
                                }
                                lappend variables $variable
                            }
                            if {$variables eq {related_pin_transition constrained_pin_transition}} {
                                # rows over clock slew: turn them
                                set turned {}
                                for {set column 0} {$column < [llength [lindex $rows 0]]} {incr column} {
                                    lappend turned [lmap row $rows { lindex $row $column }]
                                }
                                set rows $turned
                            } elseif {$variables eq "constrained_pin_transition"} {
                                # one value for each data slew, one row each
                                set rows [lmap value [concat {*}$rows] { list $value }]
                            }
                        }
                        dict set tables [string map {_rising ""} $type] $edge [dict create data $data clock $clock rows $rows]
                    }
                }
            }
        }
        foreach type {setup hold} {
            foreach edge {rise fall} {
                if {![dict exists $tables $type $edge]} { error "$lib: $cell has no $type $edge table on $pin against $clock_pin" }
            }
        }
        return [list $lib $tables]
    }
    error "no library of the corner holds $cell"
}

# The table's value at a data and a clock slew, interpolated as the timer does: linear within
# each axis and extended beyond its ends from the last two points.
proc axis_place {axis value} {
    set count [llength $axis]
    if {$count < 2} { return [list 0 0.0] }
    set at 0
    while {$at < $count - 2 && $value > [lindex $axis [expr {$at + 1}]]} { incr at }
    set low [lindex $axis $at]
    set high [lindex $axis [expr {$at + 1}]]
    return [list $at [expr {($value - $low) / ($high - $low)}]]
}

proc table_value {table data clock} {
    set rows [dict get $table rows]
    lassign [axis_place [dict get $table data] $data] row row_part
    lassign [axis_place [dict get $table clock] $clock] column column_part
    set values {}
    foreach r [list $row [expr {$row + 1}]] {
        set line [lindex $rows [expr {min($r, [llength $rows] - 1)}]]
        set low [lindex $line $column]
        set high [lindex $line [expr {min($column + 1, [llength $line] - 1)}]]
        lappend values [expr {$low + ($high - $low) * $column_part}]
    }
    lassign $values low high
    return [expr {$low + ($high - $low) * $row_part}]
}

# The largest value of the table over a box of data and clock slews: the interpolation is
# linear along each axis between the table's points, so the largest value lies at a corner of
# the box or where the table's own points cut it.
proc table_worst {table data_low data_high clock_low clock_high} {
    set worst ""
    set data_points [list $data_low $data_high]
    foreach value [dict get $table data] { if {$value > $data_low && $value < $data_high} { lappend data_points $value } }
    set clock_points [list $clock_low $clock_high]
    foreach value [dict get $table clock] { if {$value > $clock_low && $value < $clock_high} { lappend clock_points $value } }
    foreach data $data_points {
        foreach clock $clock_points {
            set value [table_value $table $data $clock]
            if {$worst eq "" || $value > $worst} { set worst $value }
        }
    }
    return $worst
}

if {[catch {neighbour_tables $libs $neighbour_cell $neighbour_pin $neighbour_clock_pin} found]} {
    puts "FAIL neighbour: $found"
    puts "failed: neighbour"
    exit 1
}
lassign $found neighbour_lib neighbour_tables

puts "port window: reading $layout, $mode mode, $corner corner"
read_def $layout

# extract the wires
source $::env(SET_RC_TCL)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $out_file].spef
write_spef $spef
read_spef $spef

# Read the mode's constraints with every port budget moved onto an outside clock, one for each
# clock, whose latency stands for the neighbour's clock arrival. The outside clocks are created
# beside the clocks, so that the constraints' uncertainty and exceptions that name all clocks
# reach them too.
set sdc_file [expr {$mode eq "func" ? $::env(SDC_FILE) : $::env(SHIFT_SDC_FILE)}]
set text [read [set channel [open $sdc_file]]]
close $channel
set edited {}
set created 0
foreach line [split $text \n] {
    if {[string match "source */sdc.tcl" [string trim $line]]} continue
    if {!$created && [string match "set_clock_uncertainty *" $line]} {
        foreach clock {clk pclk} {
            lappend edited "create_clock -name outside_$clock -period \[get_property \[get_clocks $clock\] period\]"
        }
        set created 1
    }
    lappend edited $line
}
if {!$created} {
    puts "FAIL constraints: $sdc_file sets no clock uncertainty, so the outside clocks have no place"
    puts "failed: constraints"
    exit 1
}
set window_sdc [file rootname $out_file].sdc
set channel [open $window_sdc w]
puts $channel [join $edited \n]
close $channel

proc at_mean_arrival {clock} {
    return [list -clock outside_$clock]
}

# Keep the constraints' output budgets as they are read: {port {clock NAME clock_fall 0|1 max
# {rise PS fall PS}}}. The -max budgets stay and gain the neighbour's setup time below, and the -min
# budgets give way to its hold time, since they count from this block's own arrival.
set output_budgets [dict create]
rename ::set_output_delay ::port_window_set_output_delay
proc ::set_output_delay {args} {
    set edges {}
    set sides {}
    set clock ""
    set clock_fall 0
    set reference ""
    set positional {}
    for {set at 0} {$at < [llength $args]} {incr at} {
        set word [lindex $args $at]
        switch -- $word {
            -rise { lappend edges rise }
            -fall { lappend edges fall }
            -max { lappend sides max }
            -min { lappend sides min }
            -clock { set clock [lindex $args [incr at]] }
            -reference_pin { set reference [lindex $args [incr at]] }
            -clock_fall { set clock_fall 1 }
            -add_delay - -network_latency_included - -source_latency_included {}
            default { lappend positional $word }
        }
    }
    if {![llength $sides]} { set sides {max min} }
    if {[llength $positional] == 2 && $clock ne "" && $reference eq "" && "max" in $sides} {
        lassign $positional delay objects
        set clock [get_name [get_clocks $clock]]
        if {![llength $edges]} { set edges {rise fall} }
        foreach object $objects {
            set ports [expr {[string match "_*_p_*" $object] ? [list $object] : [get_ports -quiet $object]}]
            foreach port $ports {
                set name [get_full_name $port]
                dict set ::output_budgets $name clock $clock
                dict set ::output_budgets $name clock_fall $clock_fall
                foreach edge $edges { dict set ::output_budgets $name max $edge [expr {double($delay)}] }
            }
        }
    } elseif {$reference ne ""} {
        lappend ::unreadable_budgets $args
    }
    uplevel 1 [list ::port_window_set_output_delay {*}$args]
}
set unreadable_budgets {}
set ::clock_tree_built 1
read_sdc $window_sdc
rename ::set_output_delay {}
rename ::port_window_set_output_delay ::set_output_delay
if {[llength $unreadable_budgets]} {
    puts "FAIL constraints: output budgets with a reference pin, which this check cannot move: [lindex $unreadable_budgets 0]"
    puts "failed: constraints"
    exit 1
}
set_propagated_clock [get_clocks {clk pclk}]

# Take this block's register arrivals of each clock, midway between early and late, as the
# constraints' port budgets measure them: flops only, without macros and clock gates.
set arrivals [dict create]
foreach clock {clk pclk} {
    set found [::clock_arrival::sinks $clock]
    if {![dict size $found]} {
        puts "FAIL arrivals: $clock reaches no register"
        puts "failed: arrivals"
        exit 1
    }
    set times [dict values [lindex [dict values $found] 0]]
    dict set arrivals $clock pins [dict keys [lindex [dict values $found] 0]]
    dict set arrivals $clock earliest [tcl::mathfunc::min {*}$times]
    dict set arrivals $clock mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set arrivals $clock latest [tcl::mathfunc::max {*}$times]
    dict set arrivals $clock neighbour $neighbour
}

# The neighbour's setup and hold times, for a rising and a falling data pin. Each is the largest
# value of the Liberty table over the slews that the neighbour's register sees: at its data pin
# those of this interface's outputs (their own slews, with the constraints' port load), at its
# clock pin those of a neighbour tree built to the same figure with this kit, taken as the 10th
# to 90th percentile of this block's own register clock pins on the same clock.
proc percentile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}
set clock_slews [dict create]
foreach clock {clk pclk} {
    set lows {}
    set highs {}
    foreach pin [dict get $arrivals $clock pins] {
        lappend lows [get_property $pin slew_min_rise]
        lappend highs [get_property $pin slew_max_rise]
    }
    dict set clock_slews $clock [list [percentile $lows 0.1] [percentile $highs 0.9]]
}
set neighbour_times [dict create]
foreach interface $interfaces($mode) {
    lassign $interface label ports clock
    set outputs {}
    foreach port [get_ports $ports] {
        if {[get_property $port direction] eq "output"} { lappend outputs $port }
    }
    if {![llength $outputs]} continue
    lassign [dict get $clock_slews $clock] clock_low clock_high
    foreach {check side} {setup max hold min} {
        foreach edge {rise fall} {
            set slews [lmap port $outputs { get_property $port slew_${side}_$edge }]
            set data_low [tcl::mathfunc::min {*}$slews]
            set data_high [tcl::mathfunc::max {*}$slews]
            set time [table_worst [dict get $neighbour_tables $check $edge] $data_low $data_high $clock_low $clock_high]
            dict set neighbour_times "$label $clock" $check $edge [list $time $data_low $data_high]
        }
    }

    # Move the outputs' budgets: -max the constraints' budget and the setup time, -min minus the
    # hold time, both against the outside clock.
    foreach port $outputs {
        set name [get_full_name $port]
        if {![dict exists $output_budgets $name]} {
            puts "FAIL constraints: the output $name of $label has no -max budget in $sdc_file"
            puts "failed: constraints"
            exit 1
        }
        set budget [dict get $output_budgets $name]
        set clock_words [list -clock [dict get $budget clock]]
        if {[dict get $budget clock_fall]} { lappend clock_words -clock_fall }
        foreach edge {rise fall} {
            if {![dict exists $budget max $edge]} {
                puts "FAIL constraints: the output $name of $label has no -max budget for a $edge in $sdc_file"
                puts "failed: constraints"
                exit 1
            }
            set setup [lindex [dict get $neighbour_times "$label $clock" setup $edge] 0]
            set hold [lindex [dict get $neighbour_times "$label $clock" hold $edge] 0]
            set_output_delay {*}$clock_words -max -$edge [expr {[dict get $budget max $edge] + $setup}] $port
            set_output_delay {*}$clock_words -min -$edge [expr {-$hold}] $port
        }
    }
}

# Worst slack of the paths into or out of the ports, captured or launched by their own clock,
# or "" where there is none.
proc worst_slack {ports clock direction side} {
    set chosen {}
    foreach port [get_ports $ports] {
        if {[get_property $port direction] eq $direction} { lappend chosen $port }
    }
    if {![llength $chosen]} { return "" }
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $chosen -to [get_clocks $clock] -path_delay $side -group_path_count 1]
    } else {
        set paths [find_timing_paths -from [get_clocks $clock] -to $chosen -path_delay $side -group_path_count 1]
    }
    set worst ""
    foreach path $paths {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# time each interface with the outside clock at each arrival
set cases {earliest mean neighbour}
set checks {{input max setup} {output max setup} {input min hold} {output min hold}}
set rows {}
set failures {}
set misses {}
set windows {}
foreach interface $interfaces($mode) {
    lassign $interface label ports clock
    set slacks [dict create]
    foreach case $cases {
        set arrival [dict get $arrivals $clock $case]
        set_clock_latency $arrival [get_clocks outside_$clock]
        foreach check $checks {
            lassign $check direction side kind
            set slack [worst_slack $ports $clock $direction $side]
            dict set slacks "$direction $kind" $case $slack
            if {$slack ne "" && $slack < 0} {
                set failure [list "$direction $kind" \
                    [format "%s %s %s at %.1f ps: %.1f ps" $label $clock $case $arrival $slack]]
                if {$case eq "neighbour" && $check_mode eq "listed"} {
                    lappend misses $failure
                } else {
                    lappend failures $failure
                }
            }
        }
    }

    # The slack moves one for one with the outside arrival, later inputs losing setup and later
    # outputs losing hold, so the window follows from the slacks at the mean arrival.
    set mean [dict get $arrivals $clock mean]
    set low -1e9
    set high 1e9
    dict for {check values} $slacks {
        set slack [dict get $values mean]
        if {$slack eq ""} continue
        switch $check {
            "input setup" { set high [expr {min($high, $mean + $slack)}] }
            "output hold" { set high [expr {min($high, $mean + $slack)}] }
            "output setup" { set low [expr {max($low, $mean - $slack)}] }
            "input hold" { set low [expr {max($low, $mean - $slack)}] }
        }
        set row [list $label $clock $check]
        foreach case $cases {
            set slack [dict get $values $case]
            lappend row [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
        }
        lappend rows $row
    }
    lappend windows [list $label $clock $low $high]
}

# write the report
set out [open $out_file w]
foreach channel [list stdout $out] {
    puts $channel "rcs port timing of $layout, $mode mode, $corner corner, outside clock arrivals in ps"
    puts $channel ""
    foreach clock {clk pclk} {
        puts $channel [format "%-5s this block's registers: earliest %.1f, mean %.1f, latest %.1f; neighbour %.1f" \
            $clock [dict get $arrivals $clock earliest] [dict get $arrivals $clock mean] \
            [dict get $arrivals $clock latest] $neighbour]
    }
    puts $channel ""
    puts $channel "Outputs are timed at the neighbour's register, $neighbour_cell of [file tail $neighbour_lib]:"
    puts $channel "-max is the constraints' budget plus the setup time, -min minus the hold time, both against the"
    puts $channel "outside clock. Each time is the largest table value over the interface's own output slews and the"
    puts $channel "10th to 90th percentile of this block's register clock slews on that clock, for a neighbour tree"
    puts $channel "built alike. Inputs keep the constraints' budgets."
    puts $channel ""
    foreach clock {clk pclk} {
        puts $channel [format "%-5s clock slew at this block's registers, 10th to 90th percentile: %.1f to %.1f ps" \
            $clock {*}[dict get $clock_slews $clock]]
    }
    puts $channel ""
    puts $channel [format "%-6s %-5s %-6s %-4s %8s %20s" interface clock check data "time" "output slew"]
    dict for {key values} $neighbour_times {
        foreach check {setup hold} {
            foreach edge {rise fall} {
                lassign [dict get $values $check $edge] time low high
                puts $channel [format "%-6s %-5s %-6s %-4s %8.1f %9.1f to %6.1f" {*}$key $check $edge $time $low $high]
            }
        }
    }
    puts $channel ""
    puts $channel [format "%-6s %-5s %-13s %10s %10s %10s" interface clock check "earliest" "mean" "neighbour"]
    foreach row $rows {
        puts $channel [format "%-6s %-5s %-13s %10s %10s %10s" {*}$row]
    }
    puts $channel ""
    foreach window $windows {
        lassign $window label clock low high
        puts $channel [format "window %-6s %-5s outside arrival from %.1f to %.1f ps%s" $label $clock $low $high \
            [expr {$neighbour < $low || $neighbour > $high ? ", missing the neighbour's $neighbour ps" : ""}]]
    }
    if {[llength $misses]} {
        set missing [lsort -unique [lmap miss $misses { join [lrange [lindex $miss 1] 0 1] " " }]]
        puts $channel ""
        foreach miss $misses { puts $channel "MISS [lindex $miss 0]: [lindex $miss 1]" }
        puts $channel "NOT ENFORCED: the check at the neighbour's figure is listed only (PORT_WINDOW_CHECK=listed);\
            [llength $missing] of [llength $windows] interfaces miss it: [join $missing {, }]"
    }
}
close $out

if {[llength $misses]} {
    puts "port window: not enforced at the neighbour's figure, missed by [join $missing {, }]"
}
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL [lindex $failure 0]: [lindex $failure 1]" }
    puts "failed: [join [lsort -unique [lmap failure $failures { lindex $failure 0 }]] {, }]"
    exit 1
}
puts [expr {[llength $misses] ? "port window: passed, with the misses at the neighbour's figure listed" : "port window: passed"}]
