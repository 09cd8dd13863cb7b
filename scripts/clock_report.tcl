# rcs clock report by sink group

source flow/common.tcl
set insertion_limit 350.0
set skew_limit 80.0
set hold_share_limit 10.0

# read the routed layout at both corners
define_corners slow fast
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SLVT_LEF)
read_lef $::env(MACRO_LEF)
foreach lib [concat $::env(LIB_FILES) $::env(SLVT_SLOW_LIB_FILES)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(SLVT_FAST_LIB_FILES)] {
    read_liberty -corner fast $lib
}
set layout $::env(CLOCK_REPORT_DEF)
puts "clock report: reading $layout"
read_def $layout
set block [ord::get_db_block]

# extract the wires and time after the tree
source $::env(SET_RC_TCL)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file join [file dirname $::env(CLOCK_REPORT_OUT)] clock_report.spef]
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# A test case edits the layout here. Its new nets have no wires and are timed by their pins.
if {[info exists ::env(CLOCK_REPORT_CASE)] && $::env(CLOCK_REPORT_CASE) ne ""} {
    puts "clock report: applying $::env(CLOCK_REPORT_CASE)"
    source $::env(CLOCK_REPORT_CASE)
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Walk a clock pin back to its port. Returns the port and the clock gate passed, if any.
proc clock_root {iterm} {
    set gate ""
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return [list "" $gate] }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $gate] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return [list "" $gate] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {$gate eq ""} { set gate [plain_name $inst] }
            set iterm [$inst findITerm CLK]
        } else {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} { return [list "" $gate] }
    }
}

proc unit_of {name} {
    set first [lindex [split $name /] 0]
    return [expr {[string match u_* $first] ? $first : "top"}]
}

# sort the sinks into groups
set groups [dict create]
set unclocked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [plain_name $inst]
    if {[$master isBlock]} {
        set pins {rclk wclk}
    } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
        set pins CLK
    } else {
        continue
    }
    foreach pin $pins {
        lassign [clock_root [$inst findITerm $pin]] port gate
        if {$port eq ""} {
            lappend unclocked $name/$pin
            continue
        }
        if {$port ne "clk"} {
            set group "$port flops"
        } elseif {[$master isBlock]} {
            set group "SRAM clock pins"
        } elseif {$gate ne ""} {
            set group "[unit_of $gate] gated"
        } else {
            set group "[unit_of $name] free"
        }
        dict lappend groups $group $name/$pin
    }
}
puts "clock report: [dict size $groups] groups, [llength $unclocked] sinks reach no clock port"

# Take the late arrival of the rising edge, derates included, at each corner.
proc arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin]}
    if {[regexp {\((?:clk|pclk) \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { return $late }
    return ""
}

set corners {slow fast}
set lines {}
set failures {}
set all [dict create clk {slow {} fast {}} pclk {slow {} fast {}}]
dict for {group pins} $groups {
    set row [list $group [llength $pins]]
    foreach corner $corners {
        set times {}
        foreach pin $pins {
            set time [arrival $pin $corner]
            if {$time eq ""} {
                lappend unclocked $pin
                continue
            }
            lappend times $time
            set clock [expr {[string match "pclk*" $group] ? "pclk" : "clk"}]
            dict with all $clock { lappend $corner $time }
        }
        if {![llength $times]} {
            lappend row - -
            continue
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        lappend row [format %.1f $high] [format %.1f [expr {$high - $low}]]
    }
    lappend lines $row
}

# Count as hold cells the delay cells and the buffers that hold repair named, and charge each to
# the group and the pin of the sink that it feeds, through further buffers.
proc sink_of {iterm} {
    global group_of
    for {set seen 0} {$seen < 50} {incr seen} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set next ""
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set inst [$load getInst]
            set key [plain_name $inst]
            if {[info exists group_of($key)]} {
                set pin [[$load getMTerm] getName]
                set kind [expr {[[$inst getMaster] isBlock] ? "SRAM inputs" : "flop $pin inputs"}]
                return [list $group_of($key) $kind]
            }
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { set next [$inst findITerm Y] }
        }
        if {$next eq ""} break
        set iterm $next
    }
    return {logic "logic inputs"}
}

dict for {group pins} $groups {
    foreach pin $pins { set group_of([file dirname $pin]) $group }
}
set cell_area 0.0
set hold_area [dict create]
set hold_kinds [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [instance_area $inst]
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    if {[string match HB* [$master getName]] || [string match hold* $name]} {
        lassign [sink_of [$inst findITerm Y]] group kind
        dict set hold_area $group [expr {[dict exists $hold_area $group] ? [dict get $hold_area $group] + $area : $area}]
        dict set hold_kinds $kind [expr {[dict exists $hold_kinds $kind] ? [dict get $hold_kinds $kind] + $area : $area}]
    }
}
set hold_total [tcl::mathop::+ 0.0 {*}[dict values $hold_area]]
set hold_share [expr {100.0 * $hold_total / $cell_area}]

# write the report
set out [open $::env(CLOCK_REPORT_OUT) w]
set header [format "%-28s %6s %10s %8s %10s %8s %10s" group sinks "SS ins ps" "SS skew" "FF ins ps" "FF skew" "hold um2"]
foreach channel [list stdout $out] {
    puts $channel "rcs clock tree of $layout, late arrivals from the clk port, derates included"
    puts $channel ""
    puts $channel $header
}
foreach row [lsort -index 0 $lines] {
    lassign $row group count slow_insertion slow_skew fast_insertion fast_skew
    set area [expr {[dict exists $hold_area $group] ? [dict get $hold_area $group] : 0.0}]
    set text [format "%-28s %6d %10s %8s %10s %8s %10.1f" $group $count $slow_insertion $slow_skew \
        $fast_insertion $fast_skew $area]
    puts stdout $text
    puts $out $text
}
set summary {}
foreach clock {clk pclk} {
    foreach corner $corners {
        set times [dict get $all $clock $corner]
        if {![llength $times]} continue
        set high [tcl::mathfunc::max {*}$times]
        set low [tcl::mathfunc::min {*}$times]
        lappend summary [format "%s at %s: insertion %.1f ps, skew %.1f ps over %d sinks" $clock $corner $high \
            [expr {$high - $low}] [llength $times]]
        if {$corner eq "slow" && $high > $insertion_limit} {
            lappend failures [list insertion [format "%s %.1f ps over %.0f ps" $clock $high $insertion_limit]]
        }
        if {$corner eq "slow" && $high - $low > $skew_limit} {
            lappend failures [list skew [format "%s %.1f ps over %.0f ps" $clock [expr {$high - $low}] $skew_limit]]
        }
    }
}
lappend summary [format "hold cells %.1f um2, %.2f%% of %.1f um2 of cells" $hold_total $hold_share $cell_area]
dict for {kind area} $hold_kinds {
    lappend summary [format "  feeding %-16s %7.1f um2" $kind $area]
}
if {$hold_share >= $hold_share_limit} {
    lappend failures [list "hold area" [format "%.2f%% of cell area, limit %.0f%%" $hold_share $hold_share_limit]]
}
if {[llength $unclocked]} {
    lappend failures [list unclocked "[llength $unclocked] sinks without a clock arrival, first [lindex $unclocked 0]"]
}
foreach channel [list stdout $out] {
    puts $channel ""
    foreach line $summary { puts $channel $line }
}
close $out

if {[llength $failures]} {
    foreach failure $failures { puts "FAIL [lindex $failure 0]: [lindex $failure 1]" }
    puts "failed: [join [lmap failure $failures { lindex $failure 0 }] {, }]"
    exit 1
}
puts "clock report: passed"
