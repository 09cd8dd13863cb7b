# rcs corners for the clock tree and later stages

source flow/common.tcl

# Read a stage with both corners, LVT and SLVT, and the macro's typical view in each. The SLVT
# cells enter the database here, after read_db, which would otherwise drop them.
proc read_corners {stage} {
    define_corners slow fast
    read_db $::env(FLOW_DIR)/$stage.odb
    if {[[ord::get_db] findLib [file rootname [file tail $::env(SLVT_LEF)]]] eq "NULL"} {
        read_lef $::env(SLVT_LEF)
    }
    foreach lib [concat $::env(LIB_FILES) $::env(SLVT_SLOW_LIB_FILES)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FAST_LIB_FILES) $::env(SLVT_FAST_LIB_FILES)] {
        read_liberty -corner fast $lib
    }
}

# Repair may use SLVT logic, but flops, clock gates and hold cells stay LVT.
proc limit_cells {} {
    set_dont_use $::env(DONT_USE_CELLS)
    set_dont_use $::env(LVT_ONLY_CELLS)
}

# Free the delay cells for hold repair alone, so that no other repair takes them for buffers.
proc repair_hold {margin} {
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold -hold_margin $margin
    set_dont_use $::env(HOLD_CELLS)
}

proc load_corners {stage} {
    read_corners $stage
    read_timing
    limit_cells
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

# Once the tree stands, the SDC is read with clock_tree_built set, so that port delays count from
# the mean clock arrival. The arrivals need the wires, so the caller estimates or extracts them
# first and names the way. The shift mode joins with scenes of its own, so that repair sees the
# hold of the scan paths too.
proc load_after_tree {stage parasitics} {
    read_corners $stage
    source $::env(SET_RC_TCL)
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    eval $parasitics
    set ::clock_tree_built 1
    set_mode func
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    set spef [expr {[info exists ::routed_spef] ? [list -spef routed] : {}}]
    define_scene shift_slow -mode shift -liberty [concat $::env(LIB_FILES) $::env(SLVT_SLOW_LIB_FILES)] {*}$spef
    define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIB_FILES) $::env(SLVT_FAST_LIB_FILES)] {*}$spef
    set_mode shift
    set_propagated_clock [all_clocks]
    set_mode func
    limit_cells
}

# count cells by threshold voltage, taps and fillers aside
proc slvt_share {} {
    set total 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr total
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    return [list $slvt $total]
}

# print setup and hold of each scene
proc report_corners {label} {
    set figures {}
    foreach scene {slow fast shift_slow shift_fast} {
        lappend figures [format "%s %.1f/%.1f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    puts [format "%s: setup/hold WNS ps %s, setup TNS %.1f ps" $label [join $figures ", "] [total_negative_slack -max]]
}

proc worst_of_scenes {side} {
    return [tcl::mathfunc::min {*}[lmap scene {slow fast shift_slow shift_fast} { worst_slack $side -scene $scene }]]
}

# Stop the flow on markers that a route or a check left.
proc require_clean_route {report} {
    set markers 0
    if {[file exists $report]} {
        set file [open $report]
        set markers [regexp -all -line {^violation type:} [read $file]]
        close $file
    }
    puts "route: $markers markers in $report"
    if {$markers > 0} { error "$markers routing markers are left; see $report" }
}
