# rcs abstract read-back

set views $::env(VIEWS_DIR)
set work $::env(VIEW_CHECK_DIR)
set abstract $views/rcs.lef
set routed_def $views/final.def
set netlist $views/final.v
set top_module rcs
set_thread_count 4

set failed {}
proc check {name ok detail} {
    if {$ok} {
        puts "ok   $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        if {$name ni $::failed} { lappend ::failed $name }
    }
    flush stdout
}

proc finish {} {
    if {[llength $::failed]} {
        puts "failed: [join $::failed {, }]"
        exit 1
    }
    puts "abstract check: passed"
    exit 0
}

proc step {text} {
    puts "abstract check: $text"
    flush stdout
}

proc brief {items {count 4}} {
    set shown [lrange $items 0 [expr {$count - 1}]]
    if {[llength $items] > $count} { lappend shown "and [expr {[llength $items] - $count}] more" }
    return [join $shown ", "]
}

proc microns {dbu} {
    return [format %.3f [expr {double($dbu) / $::dbu_per_micron}]]
}

proc rect_text {rect} {
    return "([microns [lindex $rect 0]] [microns [lindex $rect 1]]) ([microns [lindex $rect 2]] [microns [lindex $rect 3]])"
}

# make polygon sets of rectangles
proc empty_set {} {
    set unit [odb::newSetFromRect 0 0 1 1]
    return [odb::subtractSet $unit $unit]
}

proc rect_set {rects} {
    if {![llength $rects]} { return [empty_set] }
    return [odb::orSets [lmap rect $rects { odb::newSetFromRect {*}$rect }]]
}

proc set_rects {polygons} {
    return [lmap rect [odb::getRectangles $polygons] { list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] }]
}

proc rects_area {rects} {
    set area 0.0
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        set area [expr {$area + double($x2 - $x1) * ($y2 - $y1) / $::dbu_per_micron / $::dbu_per_micron}]
    }
    return $area
}

# Ports of the top module: name, direction. Bus bits are given one by one.
proc read_ports {path top} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp -indices "(?:^|\n)\[ \t\]*module\[ \t\]+$top\[ \t\r\n\]*\\(" $text found]} {
        error "$path has no module $top"
    }
    set start [lindex $found 1]
    set end [string first "endmodule" $text $start]
    set header_end [string first ";" $text $start]
    if {$end < 0 || $header_end < 0} { error "module $top in $path has no end" }
    set header [string range $text [expr {$start + 1}] $header_end]
    set body [string range $text $header_end $end]
    unset text

    set listed {}
    foreach item [split [string trimright [string trim $header] ";)"] ","] {
        set item [string trim $item]
        if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $item]} {
            lappend listed $item
        } else {
            error "module $top in $path: unparsed port list entry '$item'"
        }
    }

    set ports [dict create]
    foreach line [split $body "\n"] {
        if {![regexp {^\s*(input|output|inout)\M(.*)$} $line -> direction rest]} continue
        if {![regexp {^\s*(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);\s*$} $rest -> high low names]} {
            error "module $top in $path: unparsed declaration '[string trim $line]'"
        }
        foreach name [split $names ","] {
            set name [string trim $name]
            if {$name ni $listed} { error "module $top in $path declares $name outside its port list" }
            if {$high eq ""} {
                dict set ports $name $direction
            } else {
                for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                    dict set ports "$name\[$bit\]" $direction
                }
            }
            set declared($name) 1
        }
    }
    foreach name $listed {
        if {![info exists declared($name)]} { error "module $top in $path: port $name has no declaration" }
    }
    return $ports
}

# Turn a DEF pin shape by the pin's orientation and move it to the pin's place.
proc place_shape {rect x y orient} {
    lassign $rect x1 y1 x2 y2
    set corners {}
    foreach {px py} [list $x1 $y1 $x2 $y2] {
        switch $orient {
            N  { lappend corners $px $py }
            S  { lappend corners [expr {-$px}] [expr {-$py}] }
            W  { lappend corners [expr {-$py}] $px }
            E  { lappend corners $py [expr {-$px}] }
            FN { lappend corners [expr {-$px}] $py }
            FS { lappend corners $px [expr {-$py}] }
            FW { lappend corners $py $px }
            FE { lappend corners [expr {-$py}] [expr {-$px}] }
            default { error "unknown pin orientation $orient" }
        }
    }
    lassign $corners ax ay bx by
    return [list [expr {min($ax, $bx) + $x}] [expr {min($ay, $by) + $y}] \
        [expr {max($ax, $bx) + $x}] [expr {max($ay, $by) + $y}]]
}

proc def_pin {statement scale} {
    if {![regexp {^\s*-\s+(\S+)} $statement -> name]} { error "unparsed DEF pin '$statement'" }
    set pin [dict create name $name direction "" use SIGNAL shapes {}]
    regexp {\+\s+DIRECTION\s+(\S+)} $statement -> direction
    regexp {\+\s+USE\s+(\S+)} $statement -> use
    if {[info exists direction]} { dict set pin direction $direction }
    if {[info exists use]} { dict set pin use $use }

    # each PORT, or the whole pin where it has none, carries shapes and one place
    set ports [regsub -all {\+\s+PORT\M} $statement "\x01"]
    set parts [lrange [split $ports "\x01"] 1 end]
    if {![llength $parts]} { set parts [list $statement] }
    foreach part $parts {
        set number {(-?\d+)}
        set layers [regexp -all -inline \
            "\\+\\s+LAYER\\s+(\\S+)(?:\\s+\[A-Z\]+\\s+\\d+)*\\s+\\(\\s*$number\\s+$number\\s*\\)\\s+\\(\\s*$number\\s+$number\\s*\\)" $part]
        if {![regexp "\\+\\s+(?:FIXED|PLACED|COVER)\\s+\\(\\s*$number\\s+$number\\s*\\)\\s+(\\S+)" $part -> x y orient]} {
            error "DEF pin $name has a shape without a place"
        }
        if {[regexp {\+\s+(?:POLYGON|VIA)\M} $part]} { error "DEF pin $name has a polygon or via, which this check does not read" }
        foreach {-> layer x1 y1 x2 y2} $layers {
            set shape [place_shape [list $x1 $y1 $x2 $y2] $x $y $orient]
            dict lappend pin shapes [list $layer {*}[lmap value $shape { expr {$value * $scale} }]]
        }
    }
    return $pin
}

# Outline, pins and special net shapes of the routed DEF, in database units. Special wires
# have no end extension. The NETS section is not read.
proc read_routed_def {path} {
    set channel [open $path]
    set section ""
    set statement ""
    set units ""
    set die {}
    set pins [dict create]
    set special [dict create]
    set scale 1
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        switch -glob -- $line {
            "UNITS DISTANCE MICRONS *" {
                regexp {MICRONS\s+(\d+)} $line -> units
                if {$::dbu_per_micron % $units} { error "DEF units $units do not divide the database's $::dbu_per_micron" }
                set scale [expr {$::dbu_per_micron / $units}]
                continue
            }
            "DIEAREA *" {
                set die [lmap value [regexp -all -inline {\-?\d+} $line] { expr {$value * $scale} }]
                continue
            }
            "PINS *" { set section PINS; continue }
            "SPECIALNETS *" { set section SPECIALNETS; continue }
            "END PINS" - "END SPECIALNETS" {
                set section ""
                if {$line eq "END SPECIALNETS"} break
                continue
            }
            "NETS *" break
        }
        if {$section eq "PINS"} {
            append statement " " $line
            if {[string index $line end] eq ";"} {
                set pin [def_pin $statement $scale]
                dict set pins [dict get $pin name] $pin
                set statement ""
            }
        } elseif {$section eq "SPECIALNETS"} {
            if {[regexp {^\+\s+RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> layer x1 y1 x2 y2]} {
                dict lappend special $layer [lmap value [list $x1 $y1 $x2 $y2] { expr {$value * $scale} }]
                continue
            }
            if {![regexp {^(?:\+\s+)?(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(\d+)(.*)$} $line -> layer width rest]} continue
            set points [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $rest]
            set trailing [string trim [regsub -all {\([^)]*\)} [regsub {\+\s+SHAPE\s+\S+} $rest ""] ""]]
            if {$trailing ne "" && ![string match "+*" $trailing]} continue
            set half [expr {$width * $scale / 2}]
            set previous {}
            foreach {-> px py} $points {
                set x [expr {$px eq "*" ? [lindex $previous 0] : $px * $scale}]
                set y [expr {$py eq "*" ? [lindex $previous 1] : $py * $scale}]
                if {[llength $previous]} {
                    lassign $previous ax ay
                    if {$ax == $x} {
                        dict lappend special $layer [list [expr {$x - $half}] [expr {min($ay, $y)}] [expr {$x + $half}] [expr {max($ay, $y)}]]
                    } elseif {$ay == $y} {
                        dict lappend special $layer [list [expr {min($ax, $x)}] [expr {$y - $half}] [expr {max($ax, $x)}] [expr {$y + $half}]]
                    } else {
                        error "special wire off the axes on $layer: $line"
                    }
                }
                set previous [list $x $y]
            }
        }
    }
    close $channel
    if {$units eq "" || [llength $die] != 4} { error "$path has no units or no rectangular DIEAREA" }
    if {![dict size $pins]} { error "$path has no pins" }
    return [dict create die $die pins $pins special $special]
}

# The edge that a pin's shapes touch, or the edges if several
proc pin_side {shapes width height} {
    set sides {}
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        if {$x1 == 0} { lappend sides west }
        if {$x2 == $width} { lappend sides east }
        if {$y1 == 0} { lappend sides south }
        if {$y2 == $height} { lappend sides north }
    }
    return [lsort -unique $sides]
}

proc expected_side {name} {
    switch -glob -- $name {
        cmp_* { return west }
        rep_* { return north }
        rel_* { return east }
        default { return south }
    }
}

proc bits {name count} {
    set names {}
    for {set bit 0} {$bit < $count} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

# Compare the pins found along an edge with the floorplan's order. Pins missing from the edge
# or foreign to it are left out, since the port and side checks name them.
proc order_problem {found expected} {
    set present [lmap name $expected { expr {$name in $found ? $name : [continue]} }]
    set found [lmap name $found { expr {$name in $expected ? $name : [continue]} }]
    for {set index 0} {$index < [llength $found]} {incr index} {
        if {[lindex $found $index] ne [lindex $present $index]} {
            return "position [expr {$index + 1}] holds [lindex $found $index] where [lindex $present $index] belongs"
        }
    }
    if {[llength $found] != [llength $present]} { return "[llength $found] pins where [llength $present] belong" }
    return ""
}

# Whether a net's wire touches every one of its pin shapes on the shape's layer; a via counts
# on both its layers.
proc wire_reaches {wire ends} {
    if {$wire eq "NULL" || ![llength $ends]} { return 0 }
    set pieces {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers { lappend pieces [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
    foreach end $ends {
        lassign $end layer box
        set touched 0
        foreach piece $pieces {
            lassign $piece piece_layer x1 y1 x2 y2
            if {$piece_layer eq $layer && $x1 <= [$box xMax] && [$box xMin] <= $x2 && $y1 <= [$box yMax] && [$box yMin] <= $y2} {
                set touched 1
                break
            }
        }
        if {!$touched} { return 0 }
    }
    return 1
}

if {[catch {
    set started [clock seconds]
    file mkdir $work

    # check the inputs
    set missing [lmap path [list $abstract $routed_def $netlist $::env(TECH_LEF)] {
        expr {[file isfile $path] ? [continue] : $path}
    }]
    check inputs [expr {![llength $missing]}] [expr {[llength $missing] ? "missing [join $missing {, }]" : "abstract $abstract"}]
    if {[llength $missing]} finish

    # read the netlist's ports
    step "reading $netlist"
    set ports [read_ports $netlist $top_module]
    step "[dict size $ports] ports in module $top_module"

    # Read the abstract with the layout tool's LEF reader, and count its pin names in the
    # text, where a pin given twice shows.
    step "reading $abstract"
    read_lef $::env(TECH_LEF)
    set tech [ord::get_db_tech]
    set ::dbu_per_micron [$tech getDbUnitsPerMicron]
    set channel [open $abstract]
    set lef_text [read $channel]
    close $channel
    set macros [regexp -all -inline -line {^\s*MACRO\s+(\S+)} $lef_text]
    set macro_names [lmap {-> name} $macros { set name }]
    check macro [expr {$macro_names eq [list $top_module]}] "macros in the abstract: [join $macro_names {, }]"
    if {$macro_names ne [list $top_module]} finish
    set pin_count [dict create]
    foreach {-> name} [regexp -all -inline -line {^\s*PIN\s+(\S+)\s*$} $lef_text] {
        dict incr pin_count $name
    }
    unset lef_text
    if {[catch {read_lef -library $abstract} message]} {
        error "the layout tool refused $abstract: $message"
    }
    set master [[ord::get_db] findMaster $top_module]
    if {$master eq "NULL"} { error "the layout tool found no macro $top_module in $abstract" }

    set lef_pins [dict create]
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box isVia]} { error "pin [$mterm getName] has a via, which this check does not read" }
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set lef_pins [$mterm getName] [dict create use [$mterm getSigType] direction [$mterm getIoType] shapes $shapes]
    }
    set obstructions {}
    foreach box [$master getObstructions] {
        if {[$box isVia]} { error "an obstruction is a via, which this check does not read" }
        lappend obstructions [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [$master getOrigin] origin_x origin_y
    set width [$master getWidth]
    set height [$master getHeight]
    step "[dict size $lef_pins] pins and [llength $obstructions] obstruction shapes in macro $top_module"

    # read the routed layout
    step "reading $routed_def"
    set routed [read_routed_def $routed_def]
    lassign [dict get $routed die] die_x1 die_y1 die_x2 die_y2
    set def_pins [dict get $routed pins]
    step "[dict size $def_pins] pins in the routed layout"

    # compare the outline
    set size_ok [expr {$width == $die_x2 - $die_x1 && $height == $die_y2 - $die_y1}]
    check outline [expr {$size_ok && $origin_x == 0 && $origin_y == 0}] \
        "SIZE [microns $width] by [microns $height], ORIGIN [microns $origin_x] [microns $origin_y];\
         routed DIEAREA [rect_text [dict get $routed die]]"

    # Match the pins to the ports. The supply pins have no port in the netlist and are held
    # to the routed layout's supply pins instead.
    set twice [lmap name [dict keys $pin_count] { expr {[dict get $pin_count $name] > 1 ? $name : [continue]} }]
    set no_pin [lmap name [dict keys $ports] { expr {[dict exists $lef_pins $name] ? [continue] : $name} }]
    set supply_names [lmap name [dict keys $def_pins] {
        expr {[dict get $def_pins $name use] in {POWER GROUND} ? $name : [continue]}
    }]
    set no_port [lmap name [dict keys $lef_pins] {
        expr {[dict exists $ports $name] || $name in $supply_names ? [continue] : $name}
    }]
    set problems {}
    if {[llength $no_pin]} { lappend problems "ports without a pin: [brief $no_pin]" }
    if {[llength $no_port]} { lappend problems "pins without a port: [brief $no_port]" }
    if {[llength $twice]} { lappend problems "pins given more than once: [brief $twice]" }
    check ports [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] :
        "[dict size $ports] ports, each with one pin, and supply pins [join $supply_names {, }]"}]

    # compare directions
    set wrong {}
    dict for {name pin} $lef_pins {
        if {![dict exists $ports $name]} continue
        set wanted [string toupper [dict get $ports $name]]
        if {[dict get $pin direction] ne $wanted || [dict get $pin use] ne "SIGNAL"} {
            lappend wrong "$name [dict get $pin direction] [dict get $pin use], port $wanted"
        }
    }
    check "pin directions" [expr {![llength $wrong]}] [expr {[llength $wrong] ? [brief $wrong] :
        "every signal pin has its port's direction"}]

    # compare each pin's shapes with the routed layout's
    set wrong {}
    dict for {name pin} $lef_pins {
        if {![dict exists $def_pins $name]} {
            if {[dict exists $ports $name]} { lappend wrong "$name not in the routed layout" }
            continue
        }
        set moved {}
        foreach shape [dict get $def_pins $name shapes] {
            lassign $shape layer x1 y1 x2 y2
            lappend moved [list $layer [expr {$x1 - $die_x1 - $origin_x}] [expr {$y1 - $die_y1 - $origin_y}] \
                [expr {$x2 - $die_x1 - $origin_x}] [expr {$y2 - $die_y1 - $origin_y}]]
        }
        if {[lsort $moved] ne [lsort [dict get $pin shapes]]} {
            set shown [lindex [dict get $pin shapes] 0]
            set routed_shape [lindex $moved 0]
            lappend wrong "$name [lindex $shown 0] [rect_text [lrange $shown 1 end]], routed\
                [lindex $routed_shape 0] [rect_text [lrange $routed_shape 1 end]]"
        }
    }
    check "pin shapes" [expr {![llength $wrong]}] [expr {[llength $wrong] ? [brief $wrong 3] :
        "every pin's layer and shapes equal the routed layout's"}]

    # find each pin's edge and layer
    set edge_layers {west M4 east M4 north M5 south M5}
    set by_side [dict create west {} east {} north {} south {}]
    set off_side {}
    set off_layer {}
    dict for {name pin} $lef_pins {
        if {[dict get $pin use] ne "SIGNAL"} continue
        set shapes [dict get $pin shapes]
        set sides [pin_side $shapes $width $height]
        set wanted [expected_side $name]
        if {$sides ne [list $wanted]} {
            lappend off_side "$name on [expr {[llength $sides] ? [join $sides +] : {no edge}}]"
        }
        if {[llength $sides] == 1} {
            set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
            if {$layers ne [list [dict get $edge_layers $sides]]} {
                lappend off_layer "$name on [join $layers +] at the $sides edge"
            }
            lassign [lindex $shapes 0] layer x1 y1 x2 y2
            set along [expr {$sides in {west east} ? ($y1 + $y2) / 2.0 : ($x1 + $x2) / 2.0}]
            dict lappend by_side $sides [list $name $along]
        }
    }
    check "pin sides" [expr {![llength $off_side]}] [expr {[llength $off_side] ? [brief $off_side] :
        "completions west, replication north, releases east, clocks, resets, APB and scan south"}]
    check "pin layers" [expr {![llength $off_layer]}] [expr {[llength $off_layer] ? [brief $off_layer] :
        "M4 on the west and east edges, M5 on the north and south edges"}]

    # check the order along the west, north and east edges
    set west {}
    for {set port 0} {$port < 16} {incr port} {
        lappend west "cmp_valid\[$port\]" {*}[lrange [bits cmp_token 512] [expr {32 * $port}] [expr {32 * $port + 31}]] \
            "cmp_credit\[$port\]"
    }
    set north [concat rep_valid [bits rep_data 64] rep_ready [bits rep_handles 24]]
    set east [concat rel_valid [bits rel_data 28] rel_ready]
    set center [concat clk rst_n scan_en pclk presetn apb_psel apb_penable apb_pwrite [bits apb_paddr 12] \
        [bits apb_pwdata 32] [bits apb_prdata 32] apb_pready apb_pslverr "scan_in\[23\]" "scan_out\[23\]"]
    set chains {}
    for {set chain 0} {$chain < 23} {incr chain} { lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]" }
    foreach {side expected} [list west $west north $north east $east] {
        set sorted [lsort -real -index 1 -[expr {$side in {west east} ? "decreasing" : "increasing"}] [dict get $by_side $side]]
        set found [lmap entry $sorted { lindex $entry 0 }]
        set problem [order_problem $found $expected]
        check "pin order $side" [expr {$problem eq ""}] [expr {$problem ne "" ? $problem :
            "[llength $found] pins in the floorplan's order"}]
    }

    # The core chains' scan pins stand on both sides of the center group, in chain order; the
    # split follows the center strip.
    set found [lmap entry [lsort -real -index 1 -increasing [dict get $by_side south]] { lindex $entry 0 }]
    set problem "no split of the core chains around the center group fits"
    for {set split 0} {$split <= 23} {incr split} {
        set expected [concat [lrange $chains 0 [expr {2 * $split - 1}]] $center [lrange $chains [expr {2 * $split}] end]]
        if {[order_problem $found $expected] eq ""} {
            set problem ""
            break
        }
    }
    if {$problem ne ""} {
        set problem "[order_problem $found [concat $center $chains]]: $problem"
    }
    check "pin order south" [expr {$problem eq ""}] [expr {$problem ne "" ? $problem :
        "[llength $found] pins, chains 0 to [expr {$split - 1}] west of the center group and the rest east"}]

    # Allow nothing above M7 but the supply grid: no signal pin there, and every shape there
    # on a supply strap of the routed layout.
    set signal_layers {M1 M2 M3 M4 M5 M6 M7}
    set top_signal [[$tech findLayer [lindex $signal_layers end]] getNumber]
    set high_signal {}
    set upper [dict create]
    dict for {name pin} $lef_pins {
        foreach shape [dict get $pin shapes] {
            set layer [lindex $shape 0]
            if {[[$tech findLayer $layer] getNumber] <= $top_signal} continue
            if {[dict get $pin use] eq "SIGNAL"} { lappend high_signal "$name on $layer" }
            dict lappend upper $layer [list "pin $name" {*}[lrange $shape 1 end]]
        }
    }
    foreach shape $obstructions {
        set layer [lindex $shape 0]
        if {[[$tech findLayer $layer] getNumber] <= $top_signal} continue
        dict lappend upper $layer [list obstruction {*}[lrange $shape 1 end]]
    }
    set special [dict get $routed special]
    set off_strap {}
    set counts {}
    dict for {layer shapes} $upper {
        set straps {}
        if {[dict exists $special $layer]} {
            foreach rect [dict get $special $layer] {
                lassign $rect x1 y1 x2 y2
                lappend straps [list [expr {$x1 - $die_x1 - $origin_x}] [expr {$y1 - $die_y1 - $origin_y}] \
                    [expr {$x2 - $die_x1 - $origin_x}] [expr {$y2 - $die_y1 - $origin_y}]]
            }
        }
        set grid [rect_set $straps]
        foreach shape $shapes {
            set left [set_rects [odb::subtractSet [odb::newSetFromRect {*}[lrange $shape 1 end]] $grid]]
            if {[llength $left]} {
                lappend off_strap "[lindex $shape 0] on $layer [rect_text [lrange $shape 1 end]],\
                    [format %.3f [rects_area $left]] um2 off the straps"
            }
        }
        set pins [llength [lmap shape $shapes { expr {[string match "pin *" [lindex $shape 0]] ? 1 : [continue]} }]]
        lappend counts "$layer [expr {[llength $shapes] - $pins}] obstruction and $pins pin shapes"
    }
    check "upper layers" [expr {![llength $high_signal] && ![llength $off_strap]}] [expr {
        [llength $high_signal] || [llength $off_strap] ? [brief [concat $high_signal $off_strap] 3] :
        "no signal pin above M7; [join $counts {, }], all on the routed supply straps"}]

    # Check that each signal pin stays a spacing clear of its layer's obstructions, so that a
    # wire can land on it.
    set crowded {}
    set blocked_layers [dict create]
    foreach shape $obstructions {
        dict lappend blocked_layers [lindex $shape 0] [lrange $shape 1 end]
    }
    dict for {layer_name rects} $blocked_layers {
        dict set blocked_layers $layer_name [rect_set $rects]
    }
    dict for {name pin} $lef_pins {
        if {[dict get $pin use] ne "SIGNAL"} continue
        foreach shape [dict get $pin shapes] {
            lassign $shape layer_name x1 y1 x2 y2
            if {![dict exists $blocked_layers $layer_name]} continue
            set near [expr {[[$tech findLayer $layer_name] getSpacing] - 1}]
            set zone [odb::newSetFromRect [expr {$x1 - $near}] [expr {$y1 - $near}] [expr {$x2 + $near}] [expr {$y2 + $near}]]
            set hit [set_rects [odb::andSet $zone [dict get $blocked_layers $layer_name]]]
            if {[llength $hit]} {
                set over [set_rects [odb::andSet [odb::newSetFromRect $x1 $y1 $x2 $y2] [dict get $blocked_layers $layer_name]]]
                lappend crowded [list $name $layer_name [expr {[llength $over] ? "under" : "beside"}]]
            }
        }
    }
    set under [lsearch -all -inline -index 2 $crowded under]
    set beside [lsearch -all -inline -index 2 $crowded beside]
    set detail {}
    if {[llength $under]} {
        lappend detail "[llength $under] pins under an obstruction of their layer: [brief [lmap entry $under { join [lrange $entry 0 1] " on " }]]"
    }
    if {[llength $beside]} {
        lappend detail "[llength $beside] pins closer than spacing to one: [brief [lmap entry $beside { join [lrange $entry 0 1] " on " }]]"
    }
    check "pin clearance" [expr {![llength $crowded]}] [expr {[llength $crowded] ? [join $detail "; "] :
        "every signal pin a spacing clear of its layer's obstructions"}]

    # Measure the obstruction cover of each signal layer. What the obstructions and pins leave
    # open is shrunk by half a wire and a spacing, so that what remains is room for a wire's center.
    # Room within two pitches of a pin of the layer is that pin's access: a wire that lands on
    # the pin keeps the larger spacing of wide metal from the obstructions round it.
    set outline [odb::newSetFromRect 0 0 $width $height]
    set passable {}
    set report {}
    foreach layer_name $signal_layers {
        set layer [$tech findLayer $layer_name]
        set blocked [rect_set [lmap shape $obstructions {
            expr {[lindex $shape 0] eq $layer_name ? [lrange $shape 1 end] : [continue]}
        }]]
        set pin_rects {}
        dict for {name pin} $lef_pins {
            foreach shape [dict get $pin shapes] {
                if {[lindex $shape 0] eq $layer_name} { lappend pin_rects [lrange $shape 1 end] }
            }
        }
        set open [odb::subtractSet [odb::subtractSet $outline $blocked] [rect_set $pin_rects]]
        set open_area [rects_area [set_rects $open]]
        set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing] - 1}]
        set room [odb::shrinkSet $open $reach]
        if {[llength $pin_rects]} {
            set room [odb::subtractSet $room [odb::bloatSet [rect_set $pin_rects] [expr {2 * [$layer getPitch]}]]]
        }
        set room_rects [set_rects $room]
        set room_area [rects_area $room_rects]
        set share [expr {100.0 * $open_area / [rects_area [list [list 0 0 $width $height]]]}]
        lappend report [format "%s %.1f um2 open (%.1f%%), room for wires over %.2f um2" $layer_name $open_area $share $room_area]
        if {[llength $room_rects]} {
            set widest [lindex [lsort -real -decreasing -index 0 [lmap rect $room_rects {
                list [rects_area [list $rect]] $rect
            }]] 0 1]
            lappend passable [format "%s room over %.2f um2 in %d pieces, the largest at %s" \
                $layer_name $room_area [llength $room_rects] [rect_text $widest]]
        }
    }
    foreach line $report { puts "     $line" }
    set unread [lsort -unique [lmap shape $obstructions {
        expr {[[$tech findLayer [lindex $shape 0]] getType] in {ROUTING CUT} ? [continue] : [lindex $shape 0]}
    }]]
    if {[llength $unread]} { puts "     obstructions also on [join $unread {, }], which no router reads" }
    check obstructions [expr {![llength $passable]}] [expr {[llength $passable] ? [join $passable "; "] :
        "M1 to M7 closed but for the pins' access"}]

    # Place the block in an empty die with a top port beside each signal pin, and route every
    # pin to the die edge. The margin is a whole number of every layer's track pitch, so
    # that the block's pins stay on the die's tracks.
    step "routing the block's pins to the edges of an empty die"
    set margin [expr {round(8.64 * $::dbu_per_micron)}]
    set top_def $work/top.def
    set channel [open $top_def w]
    puts $channel "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN rcs_top ;"
    puts $channel "UNITS DISTANCE MICRONS $::dbu_per_micron ;"
    set top_width [expr {$width + 2 * $margin}]
    set top_height [expr {$height + 2 * $margin}]
    puts $channel "DIEAREA ( 0 0 ) ( $top_width $top_height ) ;"
    puts $channel "COMPONENTS 1 ;\n    - block $top_module + FIXED ( [expr {$margin - $origin_x}] [expr {$margin - $origin_y}] ) N ;\nEND COMPONENTS"
    set routed_pins {}
    set skipped {}
    set pin_lines {}
    set net_lines {}
    dict for {name pin} $lef_pins {
        if {[dict get $pin use] ne "SIGNAL"} continue
        set shapes [dict get $pin shapes]
        set sides [pin_side $shapes $width $height]
        if {[llength $sides] != 1} {
            lappend skipped $name
            continue
        }
        lassign [lindex $shapes 0] layer x1 y1 x2 y2
        set x1 [expr {$x1 + $margin}]
        set x2 [expr {$x2 + $margin}]
        set y1 [expr {$y1 + $margin}]
        set y2 [expr {$y2 + $margin}]
        switch $sides {
            west { set x2 [expr {$x2 - $x1}]; set x1 0 }
            east { set x1 [expr {$top_width - ($x2 - $x1)}]; set x2 $top_width }
            south { set y2 [expr {$y2 - $y1}]; set y1 0 }
            north { set y1 [expr {$top_height - ($y2 - $y1)}]; set y2 $top_height }
        }
        set direction [expr {[dict get $pin direction] eq "OUTPUT" ? "OUTPUT" : "INPUT"}]
        lappend pin_lines "    - $name + NET $name + DIRECTION $direction + USE SIGNAL\
            + PORT + LAYER $layer ( 0 0 ) ( [expr {$x2 - $x1}] [expr {$y2 - $y1}] ) + FIXED ( $x1 $y1 ) N ;"
        lappend net_lines "    - $name ( PIN $name ) ( block $name ) + USE SIGNAL ;"
        lappend routed_pins $name
    }
    puts $channel "PINS [llength $pin_lines] ;\n[join $pin_lines \n]\nEND PINS"
    puts $channel "NETS [llength $net_lines] ;\n[join $net_lines \n]\nEND NETS\nEND DESIGN"
    close $channel
    read_def $top_def
    source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
    set_routing_layers -signal M2-M7
    set route_started [clock seconds]
    set route_problem ""
    set drc_report $work/top_route_drc.rpt
    file delete $drc_report
    if {[catch {global_route -congestion_report_file $work/top_congestion.rpt} message]} {
        set route_problem "global route: $message"
    } elseif {[catch {detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0} message]} {
        set route_problem "detailed route: $message"
    }
    write_def $work/top_routed.def
    # find the pins that no wire reaches
    set block [ord::get_db_block]
    set unreached {}
    foreach net [$block getNets] {
        set ends {}
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] { lappend ends [list [[$box getTechLayer] getName] [$box getBox]] }
            }
        }
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getOrigin] x y
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend ends [list [[$box getTechLayer] getName] [odb::Rect [expr {[$box xMin] + $x}] \
                        [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]]
                }
            }
        }
        if {![wire_reaches [$net getWire] $ends]} { lappend unreached [$net getName] }
    }
    # count the router's violations
    set markers 0
    if {[file exists $drc_report]} {
        set channel [open $drc_report]
        set markers [regexp -all -line {^violation type:} [read $channel]]
        close $channel
    }
    set problems {}
    if {$route_problem ne ""} { lappend problems $route_problem }
    if {$markers} { lappend problems "$markers routing violations in $drc_report" }
    if {[llength $unreached]} { lappend problems "pins not reached: [brief $unreached]" }
    if {[llength $skipped]} { lappend problems "pins on no single edge, not tried: [brief $skipped]" }
    check "top route" [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] :
        "[llength $routed_pins] pins routed to the die edge on M2 to M7 in\
         [expr {[clock seconds] - $route_started}] s, no violation, none open"}]
    step "done in [expr {[clock seconds] - $started}] s"
} message]} {
    check run 0 [lindex [split $message \n] 0]
}
finish
