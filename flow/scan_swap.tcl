# rcs scan flop swap

source flow/common.tcl
load_stage pdn
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# Each DFFHQNx<n> becomes the SDFHx<n> of the same drive and name, with its enable on scan_en.
# Scan-in pins stay open until the chains are stitched after placement.
set flops {}
foreach inst [$block getInsts] {
    if {[is_flop $inst]} { lappend flops $inst }
}
set swapped [dict create]
foreach old $flops {
    regexp {DFFHQNx(\d+)_ASAP7_75t_(\w+)} [[$old getMaster] getName] -> drive vt
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$old getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$old findITerm $pin] getNet]
    }
    odb::dbInst_destroy $old
    set new [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$new findITerm $pin] connect $net }
    }
    [$new findITerm SE] connect $scan_enable
    dict incr swapped [$master getName]
}

# report flops by clock
set counts [dict create]
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { dict incr counts [clock_source $inst] }
}
set report [open $reports/scan_swap.txt w]
dict for {master count} $swapped { puts $report "swapped $master $count" }
dict for {clock count} $counts { puts $report "clock $clock $count" }
close $report
puts [exec cat $reports/scan_swap.txt]

# check that the pclk flops fit one chain
if {[dict exists $counts pclk] && [dict get $counts pclk] > $::env(SCAN_CHAIN_MAX)} {
    error "[dict get $counts pclk] pclk flops exceed one chain of $::env(SCAN_CHAIN_MAX)"
}

global_connect
save_stage scan_swap
