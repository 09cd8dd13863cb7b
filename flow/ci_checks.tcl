# rcs flow checks after placement

source flow/common.tcl
read_libraries
read_db $flow_dir/scan_stitch.odb
set block [ord::get_db_block]
set failures {}

proc finding {check text} {
    global failures
    puts "FAIL $check: $text"
    lappend failures $check
}

# find constraints that match nothing
utl::redirectStringBegin
read_timing
set log [utl::redirectStringEnd]
set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing).*$} $log]
foreach line $unmatched { finding constraints $line }
puts "constraints: [llength $unmatched] queries or exceptions that match nothing"

# Endpoints that check_setup calls unconstrained count only if no path exception bounds them
# either, as set_max_delay does on the asynchronous and scan ports.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set log [utl::redirectStringEnd]
set listed [regexp -all -inline -line {^  \S+$} $log]
set open 0
foreach name $listed {
    set name [string trim $name]
    set pins [get_pins -quiet $name]
    set to [expr {[llength $pins] ? $pins : [get_ports -quiet $name]}]
    set bounded 0
    foreach path [find_timing_paths -to $to -path_delay max] {
        if {[$path slack] < 1e20} { set bounded 1 }
    }
    if {!$bounded} {
        finding unconstrained "$name has no required time"
        incr open
    }
}
puts "endpoints: [llength $listed] without a clock check, $open of them unbounded"

# check macros are fixed, inside the core, apart and with pins on tracks
set core [$block getCoreArea]
set pin_layer [[ord::get_db_tech] findLayer $::env(IO_PLACER_H)]
set grid [$block findTrackGrid $pin_layer]
lassign [$grid getGridPatternY 0] track_origin track_count track_step
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set name [plain_name $inst]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        finding macro "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        finding macro "$name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] &&
            [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            finding macro "$name overlaps [plain_name $other]"
        }
    }
    set off 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set center [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
        if {($center - $track_origin) % $track_step != 0} { incr off }
    }
    if {$off} { finding macro "$name has $off pins off the $::env(IO_PLACER_H) tracks" }
}
puts "macros: [llength $macros] checked"

# check supply pins and nets
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr loose
            if {$loose <= 10} { finding supply "[plain_name $inst]/[[$iterm getMTerm] getName] is not on a $type net" }
        }
    }
}
# Cells are not yet on their rows after global placement, so the grid is judged alone here;
# detailed placement checks it with the cells.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { finding supply "$net: $message" }
}
puts "supplies: $loose supply pins off their nets"

if {[llength $failures]} {
    puts "flow checks: [llength $failures] failed"
    exit 1
}
puts "flow checks: all passed"
