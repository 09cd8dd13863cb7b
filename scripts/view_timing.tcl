# rcs views timed in a slice harness

set views $::env(VIEW_TIMING_VIEWS)
set mode $::env(VIEW_TIMING_MODE)
set corner $::env(VIEW_TIMING_CORNER)
set way $::env(VIEW_TIMING_WAY)
set neighbour [expr {double($::env(VIEW_TIMING_NEIGHBOUR))}]
set out_file $::env(VIEW_TIMING_OUT)
set work [file dirname $out_file]
file mkdir $work
puts "view timing: $views, $mode mode, $corner corner, as the $way block"

proc fail {check detail} {
    puts "FAIL $check: $detail"
    puts "failed: $check"
    exit 1
}

set model_file $views/[expr {$mode eq "func" ? "rcs_$corner" : "rcs_shift_$corner"}].lib
set spef_file $views/rcs_$corner.spef
foreach needed [list $views/final.v $views/rcs.lef $model_file $spef_file] {
    if {![file readable $needed]} { fail views "$needed is missing" }
}

# read the block's ports from the routed netlist
set channel [open $views/final.v]
set ports {}
set port_nets {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction range msb lsb name]} {
        if {$range eq ""} {
            lappend ports [list $name $direction ""]
        } else {
            lappend ports [list $name $direction [list $msb $lsb]]
        }
    }
    if {[regexp {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;} $line -> port net]} {
        lappend port_nets $net
    }
    if {[string match "*endmodule*" $line]} break
}
close $channel
if {[llength $ports] < 20} { fail netlist "found only [llength $ports] ports in $views/final.v" }

# Each timed port bit gets an outside register on the neighbours' clock, the others a harness
# port. scan_en is held by case analysis, and the resets are asynchronous.
proc port_clock {mode name bit} {
    if {$mode eq "func"} {
        if {[regexp {^(cmp|rep|rel)_} $name]} { return clk }
        if {[regexp {^apb_} $name]} { return pclk }
        return ""
    }
    if {$name in {scan_in scan_out}} { return [expr {$bit == 23 ? "pclk" : "clk"}] }
    return ""
}

# The neighbours drive each input, and the slice's tree each clock pin, through the constraints'
# port driver, placed as a cell. As a driving cell this timer gives the clock pin 2 ps of it at
# SS, where the port budgets count 28 ps.
set outside_cell DFFHQNx1_ASAP7_75t_L
set outside_driver BUFx2_ASAP7_75t_L
set harness {}
set harness_ports {clk pclk outside_clk outside_pclk}
set connections {}
set launch {}
set capture {}
set wire_count 0
foreach port $ports {
    lassign $port name direction range
    if {$name in {clk pclk}} {
        lappend harness "  wire ${name}_pin;"
        lappend harness "  $outside_driver drive_$name (.A($name), .Y(${name}_pin));"
        lappend connections ".$name\(${name}_pin\)"
        continue
    }
    set bits [list ""]
    if {$range ne ""} {
        lassign $range msb lsb
        set bits {}
        for {set bit $msb} {$bit >= $lsb} {incr bit -1} { lappend bits $bit }
    }
    regexp {^[a-z]+_} $name group
    set nets {}
    foreach bit $bits {
        set label [expr {$bit eq "" ? $name : "${name}_$bit"}]
        set clock [port_clock $mode $name [expr {$bit eq "" ? 0 : $bit}]]
        if {$clock eq ""} {
            lappend harness_ports "pad_$label"
            lappend harness "  [expr {$direction eq "input" ? "input" : "output"}] pad_$label;"
            lappend nets "pad_$label"
            continue
        }
        set net "link_$label"
        lappend harness "  wire $net;"
        if {$direction eq "input"} {
            lappend harness "  wire launch_$label\_d, launch_$label\_q;"
            lappend harness "  $outside_cell launch_$label (.CLK(outside_$clock), .D(launch_$label\_d), .QN(launch_$label\_q));"
            lappend harness "  $outside_driver drive_$label (.A(launch_$label\_q), .Y($net));"
            dict lappend launch "$group $clock" [list launch_$label [expr {$bit eq "" ? $name : "$name\[$bit\]"}]]
        } else {
            lappend harness "  $outside_cell capture_$label (.CLK(outside_$clock), .D($net), .QN());"
            dict lappend capture "$group $clock" [list capture_$label [expr {$bit eq "" ? $name : "$name\[$bit\]"}]]
        }
        lappend nets $net
    }
    if {$range eq ""} {
        lappend connections ".$name\([lindex $nets 0]\)"
    } else {
        lappend connections ".$name\(\{[join $nets {, }]\}\)"
    }
}

# write the harness
set harness_file $work/harness_$mode.v
set channel [open $harness_file w]
puts $channel "module slice ([join $harness_ports {, }]);"
puts $channel "  input clk, pclk, outside_clk, outside_pclk;"
puts $channel [join $harness \n]
puts $channel "  rcs u_rcs ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
puts "view timing: harness of [dict size $launch] launching and [dict size $capture] capturing groups in $harness_file"

# read the cells of this corner, and the block as its model or flat
if {$corner eq "slow"} {
    set libs [concat $::env(LIB_FILES) $::env(SLVT_SLOW_LIB_FILES)]
} else {
    set libs [concat $::env(FAST_LIB_FILES) $::env(SLVT_FAST_LIB_FILES)]
}
foreach lib $libs {
    if {$way eq "flat" || ![string match "*fakeregfile*" $lib]} { read_liberty $lib }
}
if {$way eq "model"} {
    read_liberty $model_file
} else {
    read_verilog $views/final.v
}
read_verilog $harness_file
link_design slice

# Read the SPEF, and refuse it if any of its nets or pins is not the routed netlist's.
if {$way eq "flat"} {
    with_output_to_variable messages [list read_spef -path u_rcs $spef_file]
    set unmatched {}
    foreach line [split [string trim $messages] \n] {
        if {$line eq ""} continue
        if {![regexp {(net|pin) (\S+) not found} $line -> kind name]} {
            fail spef "unexpected message while reading $spef_file: $line"
        }
        lappend unmatched "$kind $name"
    }
    puts "view timing: SPEF $spef_file read, [llength $unmatched] of its names not in the routed netlist"
    if {[llength $unmatched]} {
        fail spef "[llength $unmatched] SPEF names are not in the routed netlist, first [lrange $unmatched 0 4]"
    }

    # Refuse a pin inside the block whose net has loads and no parasitics. The drivers of unread
    # outputs have no wire to annotate, and the nets at the ports continue into the harness,
    # whose wires have none.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    foreach port $ports {
        lassign $port name direction range
        if {$range eq ""} {
            lappend port_nets $name
        } else {
            for {set bit [lindex $range 1]} {$bit <= [lindex $range 0]} {incr bit} { lappend port_nets "$name\[$bit\]" }
        }
    }
    set missing {}
    set dangling 0
    set boundary 0
    set section ""
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
        set line [string trim $line]
        if {![string match "u_rcs/*" $line]} continue
        set pin [get_pins $line]
        set net [get_nets -quiet -of_objects $pin]

        # An output that drives no net at all is unread too.
        if {$net eq "" || $net eq "NULL"} {
            incr dangling
            continue
        }
        if {[string range [get_full_name $net] 6 end] in $port_nets} {
            if {$section eq "unannotated"} { lappend missing $line } else { incr boundary }
        } elseif {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend missing $line
        } else {
            incr dangling
        }
    }
    puts "view timing: parasitics on every net of the block but [llength $missing], $boundary port nets end in the harness, $dangling outputs unread"
    if {[llength $missing]} {
        fail spef "[llength $missing] pins of the block have loads and no parasitics, first [lrange $missing 0 4]"
    }
}

# clocks of the block and of its neighbours, at the periods of the views' constraints of this mode
set sdc_file $views/rcs_$mode.sdc
if {![file readable $sdc_file]} { fail views "$sdc_file is missing" }
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
foreach clock {clk pclk} {
    if {![regexp "\ncreate_clock -name $clock -period (\\S+) " "\n$sdc_text" -> value] || ![string is double -strict $value]} {
        fail views "$sdc_file gives no period for $clock"
    }
    set period($clock) $value
}
puts "view timing: clk at $period(clk) ps and pclk at $period(pclk) ps, from $sdc_file"
create_clock -name clk -period $period(clk) [get_ports clk]
create_clock -name pclk -period $period(pclk) [get_ports pclk]
create_clock -name outside_clk -period $period(clk) [get_ports outside_clk]
create_clock -name outside_pclk -period $period(pclk) [get_ports outside_pclk]
set_propagated_clock [get_clocks {clk pclk}]
set_clock_latency -source $neighbour [get_clocks {outside_clk outside_pclk}]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation, which the model carries already
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {$way eq "model"} {
    set_timing_derate -early 1.0 -cell_delay [get_lib_cells */rcs]
    set_timing_derate -late 1.0 -cell_delay [get_lib_cells */rcs]
} else {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
}

# load the wires to the neighbours' registers with the constraints' port load
set_load 10 [get_nets link_*]

# Hold scan shift off in functional mode. In shift mode scan_en stays free: held at 1 it would
# stop the timer's clock at the bank clock gates, which leaves the gated chains untimed, and the
# ports' paths are the same either way.
if {$mode eq "func"} {
    set_case_analysis 0 [get_pins u_rcs/scan_en]
}

# The two clocks are asynchronous, as in the block's constraints.
foreach {from to} {clk pclk pclk clk} {
    set_max_delay 1111 -ignore_clock_latency -from [get_clocks [list $from outside_$from]] \
        -to [get_clocks [list $to outside_$to]]
    set_false_path -hold -from [get_clocks [list $from outside_$from]] -to [get_clocks [list $to outside_$to]]
}

# Take the worst slack through each timed port: at the driver of an input, which reaches only
# that port, and at the register that captures an output.
proc worst {pin side} {
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack eq "" || abs($slack) > 1e6} { return "-" }
    return $slack
}

set rows {}
foreach {key cells} $launch {
    lassign $key group clock
    foreach cell $cells {
        lassign $cell name port
        set pin [get_pins [string map {launch_ drive_} $name]/Y]
        lappend rows [list $group $clock in setup $port [worst $pin max]] [list $group $clock in hold $port [worst $pin min]]
    }
}
foreach {key cells} $capture {
    lassign $key group clock
    foreach cell $cells {
        lassign $cell name port
        set pin [get_pins $name/D]
        lappend rows [list $group $clock out setup $port [worst $pin max]] [list $group $clock out hold $port [worst $pin min]]
    }
}

# Write the slacks, and the worst of each group. The head gives the run and the neighbours'
# figure, from which the compare takes each group's window of neighbour arrivals.
set channel [open $out_file w]
puts $channel "# mode\t$mode"
puts $channel "# corner\t$corner"
puts $channel "# way\t$way"
puts $channel "# neighbour\t$neighbour"
set worst [dict create]
foreach row $rows {
    lassign $row group clock direction check port slack
    puts $channel [join [list $group $clock $direction $check $port [expr {$slack eq "-" ? "-" : [format %.2f $slack]}]] \t]
    if {$slack eq "-"} continue
    set key [list $group $clock $direction $check]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} { dict set worst $key $slack }
}
close $channel
dict for {key slack} $worst {
    puts [format "view timing: %-5s %-5s %-4s %-6s worst %9.2f ps" {*}$key $slack]
}
puts "view timing: [llength $rows] port slacks in $out_file"
