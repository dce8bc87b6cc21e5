# ============================================================================
# check_floorplan.tcl           Placed database against the floorplan targets
# ============================================================================

# Inputs come from CHECK_ODB, CHECK_SETTINGS and CHECK_PIN_ORDER, and
# CHECK_EDIT may name a Tcl edit applied to the database first. Every miss is
# printed, and any miss gives exit status 1.

set failures {}
proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL: $text"
}
proc pass {text} {
    puts "ok:   $text"
}

foreach name {CHECK_ODB CHECK_SETTINGS CHECK_PIN_ORDER} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL: $name is not set or names no file"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set settings {}
set handle [open $::env(CHECK_SETTINGS)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $handle

proc setting {key} {
    global settings
    if {![dict exists $settings $key]} { return "" }
    return [dict get $settings $key]
}

if {[setting MAX_ROUTING_LAYER] ne "M7"} {
    fail "settings: MAX_ROUTING_LAYER is '[setting MAX_ROUTING_LAYER]', signals must stop at M7"
} else {
    pass "settings: signals routed up to M7"
}
if {[setting MIN_ROUTING_LAYER] ni {M1 M2}} {
    fail "settings: MIN_ROUTING_LAYER is '[setting MIN_ROUTING_LAYER]'"
}
if {[setting PRC_UTILIZATION] eq "" || abs([setting PRC_UTILIZATION] - 0.50) > 1e-6} {
    fail "settings: PRC_UTILIZATION is '[setting PRC_UTILIZATION]', the outline is sized at 0.50"
} else {
    pass "settings: outline sized at 50% utilization"
}
if {[setting PRC_SCAN_CHAINS] ne "16"} {
    fail "settings: PRC_SCAN_CHAINS is '[setting PRC_SCAN_CHAINS]', 16 chains are planned"
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    puts "Applying $::env(CHECK_EDIT)"
    source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Outline and notch
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set die_x [$die xMax]
set die_y [$die yMax]
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    set corner [list [$point getX] [$point getY]]
    if {$corner ne [lindex $corners 0]} { lappend corners $corner }
}
set notch_x ""
foreach corner $corners {
    lassign $corner x y
    if {$x > [$die xMin] && $x < $die_x && $y > [$die yMin] && $y < $die_y} {
        set notch_x $x
        set notch_y $y
    }
}

if {$notch_x eq "" || [llength $corners] != 6} {
    fail "outline: the die is not an L with one notch ([llength $corners] vertices)"
    set notch_x $die_x
    set notch_y $die_y
} else {
    set width_share  [expr {double($die_x - $notch_x) / $die_x}]
    set height_share [expr {double($die_y - $notch_y) / $die_y}]
    if {abs($width_share - 0.40) > 0.02 || abs($height_share - 0.45) > 0.02} {
        fail "outline: notch is [format %.3f $width_share] of the width by [format %.3f $height_share] of the height"
    } else {
        pass "outline: notch [format %.3f $width_share] W by [format %.3f $height_share] H at ([um $notch_x], [um $notch_y])"
    }
}

# A shape is in the notch if it reaches past both of the notch's edges.
proc in_notch {box} {
    global notch_x notch_y
    return [expr {[$box xMax] > $notch_x && [$box yMax] > $notch_y}]
}

set notch_hits {}
foreach inst [$block getInsts] {
    if {[in_notch [$inst getBBox]]} { lappend notch_hits "cell [$inst getName]" }
}
foreach row [$block getRows] {
    if {[in_notch [$row getBBox]]} { lappend notch_hits "row [$row getName]" }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[in_notch $box]} { lappend notch_hits "pin [$bterm getName]" }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[in_notch $box]} { lappend notch_hits "strap of [$net getName] on [[$box getTechLayer] getName]" }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set box [$wire getBBox]
        if {$box ne "NULL" && [in_notch $box]} { lappend notch_hits "wire of [$net getName]" }
    }
}
if {[llength $notch_hits]} {
    fail "notch: [llength $notch_hits] objects in the notch, first [lrange $notch_hits 0 4]"
} else {
    pass "notch: no cell, row, pin, strap or wire"
}

# The notch also carries a hard placement blockage and a routing obstruction
# on every metal layer.
proc covers_notch {box} {
    global notch_x notch_y die_x die_y
    return [expr {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y \
                  && [$box xMax] >= $die_x && [$box yMax] >= $die_y}]
}
set hard 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers_notch [$blockage getBBox]]} { set hard 1 }
}
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[covers_notch $box]} { lappend obstructed [[$box getTechLayer] getName] }
}
set open_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $obstructed} { lappend open_layers [$layer getName] }
}
if {!$hard || [llength $open_layers]} {
    fail "notch: placement blockage [expr {$hard ? "present" : "missing"}], layers without obstruction: $open_layers"
} else {
    pass "notch: hard placement blockage and obstructions on every routing layer"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core_area 0.0
set core_points [[$block getCoreAreaPolygon] getPoints]
set count [$core_points size]
for {set index 0} {$index < $count} {incr index} {
    set this [$core_points get $index]
    set next [$core_points get [expr {($index + 1) % $count}]]
    set core_area [expr {$core_area + double([$this getX]) * [$next getY] - double([$next getX]) * [$this getY]}]
}
set core_area [expr {abs($core_area) / 2.0 / $dbu / $dbu}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
# The outline is sized at 50% from synthesis. Scan, taps and repair buffers
# add up to 20 points, and a block above 70% is not expected to route.
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$utilization < 0.45 || $utilization > 0.70} {
    fail "utilization: [format %.1f [expr {100 * $utilization}]]% of [format %.0f $core_area] um2, outside 45% to 70%"
} else {
    pass "utilization: [format %.1f [expr {100 * $utilization}]]% (cells [format %.0f $cell_area], macros [format %.0f $macro_area], core [format %.0f $core_area] um2)"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set expected {fakeregfile_64x64 8 fakeram7_128x64 1 fakeram7_64x28 8 fakeram7_64x21 2}
set counts {}
foreach inst $macros { dict incr counts [[$inst getMaster] getName] }
foreach {master number} $expected {
    set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$found != $number} { fail "macros: $found $master, $number planned" }
}

# Channel of 6 um in front of the pin edge: west for R0, east for MY.
set channel [expr {round(6.0 * $dbu)}]
set macro_misses 0
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MY}} {
        fail "macros: $name is $orientation, only R0 and MY face the pins west or east"
        incr macro_misses
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macros: $name is [$inst getPlacementStatus], not fixed"
        incr macro_misses
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macros: $name at ([um $x], [um $y]) is off the manufacturing grid"
        incr macro_misses
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] || [in_notch $box]} {
        fail "macros: $name lies outside the core"
        incr macro_misses
    }
    if {$orientation eq "MY"} {
        set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
    } else {
        set front [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
    }
    lassign $front front_x0 front_y0 front_x1 front_y1
    if {$front_x0 < [$core xMin] || $front_x1 > [$core xMax]} {
        fail "macros: the pins of $name face the core's edge"
        incr macro_misses
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] \
                && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            fail "macros: $name overlaps [$other getName]"
            incr macro_misses
        }
        if {[$other_box xMin] < $front_x1 && [$other_box xMax] > $front_x0 \
                && [$other_box yMin] < $front_y1 && [$other_box yMax] > $front_y0} {
            fail "macros: [$other getName] stands within 6 um of the pins of $name"
            incr macro_misses
        }
    }
}
if {!$macro_misses} {
    pass "macros: [llength $macros] fixed, R0 or MY, on grid, 6 um clear in front of their pins"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Edge of a pin box, and whether its layer suits that edge.
proc pin_edge {box} {
    global die_x die_y notch_x notch_y
    if {[$box xMin] == 0} { return west }
    if {[$box yMin] == 0} { return south }
    if {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} { return notch_west }
    if {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} { return notch_south }
    if {[$box yMax] == $die_y} { return north }
    if {[$box xMax] == $die_x} { return east }
    return inside
}
array set edge_layers {
    west {M4 M6} east {M4 M6} notch_west {M4 M6}
    south {M5 M7} north {M5 M7} notch_south {M5 M7}
}

set pin_misses 0
set notch_west {}
set notch_south {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
    if {[llength $boxes] != 1} {
        fail "pins: $name has [llength $boxes] shapes"
        incr pin_misses
        continue
    }
    set box [lindex $boxes 0]
    set edge [pin_edge $box]
    set layer [[$box getTechLayer] getName]
    switch -regexp -- $name {
        {^(clk|rst_n|ing_)} { set wanted west }
        {^egr_}             { set wanted south }
        {^scan_}            { set wanted north }
        {^hw_}              { set wanted notch }
        default             { set wanted "" }
    }
    if {$wanted eq "notch"} {
        if {$edge eq "notch_west"} {
            lappend notch_west [list [$box yMin] $name]
        } elseif {$edge eq "notch_south"} {
            lappend notch_south [list [$box xMin] $name]
        } else {
            fail "pins: $name is on the $edge edge, not on the notch"
            incr pin_misses
        }
    } elseif {$edge ne $wanted} {
        fail "pins: $name is on the $edge edge, planned on the $wanted edge"
        incr pin_misses
    }
    if {$edge ni [array names edge_layers] || $layer ni $edge_layers($edge)} {
        fail "pins: $name on $layer at the $edge edge"
        incr pin_misses
    }
    if {$edge eq "west" && ([$box yMin] < 0.1 * $die_y || [$box yMax] > 0.9 * $die_y)} {
        fail "pins: $name lies outside 0.1H to 0.9H on the west edge"
        incr pin_misses
    }
}

# The notch pins, walked from the north end of its west edge to the inner
# corner and east along its south edge, follow the pin order file.
set order {}
set handle [open $::env(CHECK_PIN_ORDER)]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend order $line }
}
close $handle
set walked [concat \
    [lmap entry [lsort -integer -decreasing -index 0 $notch_west] {lindex $entry 1}] \
    [lmap entry [lsort -integer -increasing -index 0 $notch_south] {lindex $entry 1}]]
if {$walked ne $order} {
    for {set index 0} {$index < [llength $order]} {incr index} {
        if {[lindex $walked $index] ne [lindex $order $index]} break
    }
    fail "pins: notch pins differ from the pin order at place $index ([lindex $walked $index] for [lindex $order $index])"
    incr pin_misses
}
foreach entry $notch_west {
    if {[regexp {^hw_(?:data\[(\d+)\]|be\[(\d+)\])$} [lindex $entry 1] -> bit byte] \
            && ($bit ne "" ? $bit / 8 : $byte) >= 32} {
        fail "pins: [lindex $entry 1] of bytes 32 to 63 is on the notch's west edge"
        incr pin_misses
    }
}
if {!$pin_misses} {
    pass "pins: edges and layers as planned, [llength $notch_west] + [llength $notch_south] notch pins in the buffer's order"
}

# ----------------------------------------------------------------------------
# Signal layers
# ----------------------------------------------------------------------------

set top_routing [[$tech findLayer M7] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            if {[[$decoder getLayer] getRoutingLevel] > $top_routing} {
                lappend high [$net getName]
                break
            }
        }
    }
}
if {[llength $high]} {
    fail "layers: [llength $high] signal nets above M7, first [lrange $high 0 4]"
} else {
    pass "layers: no signal wire above M7"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The next flop of a chain is found through any buffers on the QN net.
proc next_scan_flop {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 200 && [llength $nets]} {incr depth} {
        set buffered {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
                if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                    lappend buffered [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        set nets $buffered
    }
    return NULL
}

# Whether a net is reached from the port through buffers only.
proc fed_by_port {net port} {
    for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Whether the port is reached from a net through buffers only.
proc reaches_port {net port} {
    set nets [list $net]
    for {set depth 0} {$depth < 200 && [llength $nets]} {incr depth} {
        set buffered {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} { return 1 }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                    lappend buffered [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        set nets $buffered
    }
    return 0
}

set flops 0
set plain {}
set off_enable {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} { lappend plain [$inst getName] }
    if {![string match SDFH* $master]} continue
    incr flops
    if {![fed_by_port [[$inst findITerm SE] getNet] scan_en]} { lappend off_enable [$inst getName] }
}
if {[llength $plain]} {
    fail "scan: [llength $plain] flops without scan, first [lrange $plain 0 4]"
}
if {[llength $off_enable]} {
    fail "scan: [llength $off_enable] scan flops with SE not on scan_en, first [lrange $off_enable 0 4]"
}

set lengths {}
set chained 0
set open_ends 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set length 0
    set flop [next_scan_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set last ""
    while {$flop ne "NULL" && $length <= $flops} {
        incr length
        set last $flop
        set flop [next_scan_flop [[$flop findITerm QN] getNet]]
    }
    if {$length && ![reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]"]} {
        fail "scan: chain $chain does not end on scan_out\[$chain\]"
        incr open_ends
    }
    lappend lengths $length
    incr chained $length
}

set chains [llength [lsearch -all -not -exact $lengths 0]]
if {$chained == 0} {
    fail "scan: no chain is stitched"
} else {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    if {$chains != [setting PRC_SCAN_CHAINS] || $chains != [llength $lengths]} {
        fail "scan: $chains chains stitched of [llength $lengths] scan_in ports, [setting PRC_SCAN_CHAINS] planned"
    } elseif {$longest - $shortest > 4} {
        fail "scan: chains hold $shortest to $longest flops, more than 4 apart"
    } elseif {$chained != $flops} {
        fail "scan: $chained of $flops scan flops are in a chain"
    } elseif {!$open_ends && ![llength $off_enable] && ![llength $plain]} {
        pass "scan: $chains chains of $shortest to $longest flops, $flops flops, SE on scan_en"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] misses"
    exit 1
}
puts "check_floorplan: all targets met"
exit 0
