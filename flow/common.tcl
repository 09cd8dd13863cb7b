# rcs layout set-up

set design $::env(DESIGN_NAME)
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports

# read libraries
proc read_libraries {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    read_lef $::env(MACRO_LEF)
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}

# read constraints and wire values
proc read_timing {} {
    read_sdc $::env(SDC_FILE)
    source $::env(SET_RC_TCL)
    set_dont_use $::env(DONT_USE_CELLS)
}

proc load_stage {stage} {
    read_libraries
    read_db $::env(FLOW_DIR)/$stage.odb
    read_timing
}

proc save_stage {stage} {
    write_db $::env(FLOW_DIR)/$stage.odb
}

proc save_def {stage} {
    write_def $::env(FLOW_DIR)/$stage.def
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# undo the escapes of flat names
proc plain_name {object} {
    return [string map {\\/ / \\[ \[ \\] \]} [$object getName]]
}

proc instance_area {inst} {
    set master [$inst getMaster]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# find instances by name patterns
proc instances_matching {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [plain_name $inst]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

proc is_flop {inst} {
    return [string match {*DFFHQN*} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
    return [string match {SDFH*} [[$inst getMaster] getName]]
}

# trace a clock pin to its port, through buffers, inverters and clock gates
proc clock_source {inst} {
    set iterm [$inst findITerm CLK]
    while {$iterm ne "NULL" && $iterm ne ""} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst]; break }
        }
        if {$driver eq ""} { return "" }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
    }
    return ""
}
