# rcs port timing against the neighbours' clock arrivals

source flow/common.tcl
source /opt/signoff/sdc.tcl
set corner $::env(PORT_WINDOW_CORNER)
set mode $::env(PORT_WINDOW_MODE)
set layout $::env(PORT_WINDOW_DEF)
set out_file $::env(PORT_WINDOW_OUT)
set neighbour [expr {double($::env(PORT_WINDOW_NEIGHBOUR))}]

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
set ::clock_tree_built 1
read_sdc $window_sdc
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
    dict set arrivals $clock earliest [tcl::mathfunc::min {*}$times]
    dict set arrivals $clock mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set arrivals $clock latest [tcl::mathfunc::max {*}$times]
    dict set arrivals $clock neighbour $neighbour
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
                lappend failures [list "$direction $kind" \
                    [format "%s %s %s at %.1f ps: %.1f ps" $label $clock $case $arrival $slack]]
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
    puts $channel [format "%-6s %-5s %-13s %10s %10s %10s" interface clock check "earliest" "mean" "neighbour"]
    foreach row $rows {
        puts $channel [format "%-6s %-5s %-13s %10s %10s %10s" {*}$row]
    }
    puts $channel ""
    foreach window $windows {
        lassign $window label clock low high
        puts $channel [format "window %-6s %-5s outside arrival from %.1f to %.1f ps" $label $clock $low $high]
    }
}
close $out

if {[llength $failures]} {
    foreach failure $failures { puts "FAIL [lindex $failure 0]: [lindex $failure 1]" }
    puts "failed: [join [lsort -unique [lmap failure $failures { lindex $failure 0 }]] {, }]"
    exit 1
}
puts "port window: passed"
