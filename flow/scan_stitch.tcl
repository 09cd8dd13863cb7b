# rcs scan stitch

source flow/common.tcl
load_stage global_place
set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# trace a data pin to its source, through buffers and inverters
proc data_source {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$driver findITerm Y] eq "NULL"} { return [list inst $driver] }
        set iterm $input
    }
}

# spot a synchronizer's first stage, which samples a reset or the other clock
proc first_stage {inst clock} {
    lassign [data_source [$inst findITerm D]] kind source
    if {$kind eq "port"} { return [expr {$source in $::env(ASYNC_INPUTS)}] }
    if {$kind eq "inst" && [is_scan_flop $source]} { return [expr {[clock_source $source] ne $clock}] }
    return 0
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

# Snake through a set of flops: up the west half, back down the east half, so that both
# chain ends lie at the south edge by the scan ports.
proc snake {flops} {
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[center $inst] }]]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [lmap entry [concat $up $down] { lindex $entry 0 }]
}

# sort flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set clock [clock_source $inst]
    if {$clock ni {clk pclk}} { error "[$inst getName] has no clock from clk or pclk" }
    dict lappend domains $clock $inst
}

# Core chains take stripes of equal flop count, west to east, to meet their scan ports in order.
set core_chains $::env(SCAN_CHAINS_CORE)
set core_flops [lsort -integer -index 1 [lmap inst [dict get $domains clk] { list $inst {*}[center $inst] }]]
set per_chain [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set stripe [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    lappend chains [list clk [snake [lmap entry $stripe { lindex $entry 0 }]]]
}
lappend chains [list pclk [snake [dict get $domains pclk]]]

# stitch each chain and report it
set report [open $reports/scan_chains.txt w]
puts $report [format "%-6s %-5s %6s  %s" chain clock flops "first .. last"]
set chain 0
foreach entry $chains {
    lassign $entry clock flops
    if {[llength $flops] > $::env(SCAN_CHAIN_MAX)} {
        error "chain $chain holds [llength $flops] flops, over $::env(SCAN_CHAIN_MAX)"
    }

    # A synchronizer's first stage feeds its second stage alone: the chain runs from the one to
    # the other, and never ends on a first stage, where the scan output would read it too.
    foreach flop $flops {
        if {![first_stage $flop $clock]} continue
        set second ""
        foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [is_scan_flop [$iterm getInst]]} {
                set second [$iterm getInst]
            }
        }
        set at [lsearch -exact $flops $second]
        if {$second eq "" || $at < 0} continue
        set flops [lreplace $flops $at $at]
        set flops [linsert $flops [expr {[lsearch -exact $flops $flop] + 1}] $second]
    }
    set last [expr {[llength $flops] - 1}]
    for {set at $last} {$at > 0 && [first_stage [lindex $flops $at] $clock]} {incr at -1} {}
    if {$at != $last} {
        set flops [concat [lrange $flops 0 [expr {$at - 1}]] [lrange $flops [expr {$at + 1}] end] \
            [list [lindex $flops $at]]]
    }

    # The scan ports get their buffers with the other ports, after the stitch.
    set port [$block findBTerm "scan_in\[$chain\]"]
    [[lindex $flops 0] findITerm SI] connect [$port getNet]

    # chain flop to flop
    for {set i 1} {$i < [llength $flops]} {incr i} {
        set previous [[lindex $flops [expr {$i - 1}]] findITerm QN]
        if {[$previous getNet] eq "NULL"} {
            $previous connect [new_net scan_chain_${chain}_q$i]
        }
        [[lindex $flops $i] findITerm SI] connect [$previous getNet]
    }

    # The scan output takes the place of the tie that held the port low. An AND with scan_en
    # keeps the port low in functional use, as the interface states, instead of showing the
    # chain's last register (an unreset one stays unknown after reset).
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    set tie [driver_of $tied]
    if {$tie ne ""} { odb::dbInst_destroy $tie }
    $port disconnect
    odb::dbNet_destroy $tied
    set tail [[lindex $flops end] findITerm QN]
    if {[$tail getNet] eq "NULL"} { $tail connect [new_net scan_chain_${chain}_out] }
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] scan_out_gate_$chain]
    set pin_box [$port getBBox]
    $gate setLocation [$pin_box xMin] [expr {[$pin_box yMax] + [dbu 1.08]}]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect [$tail getNet]
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    set gated [new_net scan_chain_${chain}_gated]
    [$gate findITerm Y] connect $gated
    $port connect $gated

    puts $report [format "%-6d %-5s %6d  %s .. %s" $chain $clock [llength $flops] \
        [plain_name [lindex $flops 0]] [plain_name [lindex $flops end]]]
    incr chain
}
close $report
puts [exec cat $reports/scan_chains.txt]

# The placer's repair has already built a buffer tree on scan_en. Its port gets a buffer here,
# since case analysis holds it and the port buffering passes it over.
set port [$block findBTerm scan_en]
set scan_enable [$port getNet]
set root [new_net scan_enable_root]
foreach iterm [$scan_enable getITerms] {
    $iterm disconnect
    $iterm connect $root
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_enable_port_buffer]
set pin_box [$port getBBox]
$buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + [dbu 1.08]}]
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $scan_enable
[$buffer findITerm Y] connect $root

# measure the enable tree
set level 0
set buffers 0
set widest 0
set nets [list $root]
set enables 0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                incr buffers
                lappend next [$output getNet]
            } else {
                incr enables
            }
        }
    }
    set nets $next
    incr level
}
puts "scan enable tree: $enables enable pins, $buffers buffers in $level levels, widest fan-out $widest"
set report [open $reports/scan_chains.txt a]
puts $report "scan enable tree: $enables enable pins, $buffers buffers in $level levels, widest fan-out $widest"
close $report

global_connect
save_stage scan_stitch
