# ============================================================================
# eco_cut_corners.tcl           V1 cuts that stand corner to corner under 23 nm
# ============================================================================

# The detailed router knows one rule for V1, 18 nm of spacing (the
# technology LEF), while the kit's design rules ask 23 nm corner to corner
# between two V1 cuts with M2 end caps, 27 nm where one has none and 30 nm
# where neither has (V1.S.2, V1.S.4 and V1.S.3 of the flow's KLayout deck).
# A cut under 23 nm from another one, corner to corner, breaks one of the
# three whatever its end caps. Such pairs come where a router via sits on a
# cell's pin off the routing grid, next to a cut of the cell's own layout or
# to another router via.
#
# eco_v1_cuts lists every V1 cut of the database: router vias of signal and
# clock nets, the power grid's vias and the cuts of each cell's layout as
# its LEF draws them (pins and obstructions). eco_v1_corner_pairs returns
# the pairs that lie corner to corner, with no overlap of their sides'
# projections, closer than the limit. Two cuts of one cell's own layout are
# the library's and are not counted. Sourced by route_net_eco.tcl, whose
# markers step takes each pair with a router via on a cell's pin as a
# marker, and which lists the pairs left after its route.

# V1 boxes of a via (tech or block via) whose origin is at x y
proc eco_via_v1_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "V1"} continue
        lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

# A master's V1 boxes, placed as the instance stands. ASAP7's cells have
# their origin at 0 0; rows are R0 or MX, and MY and R180 are handled too.
proc eco_inst_v1_boxes {inst} {
    set master [$inst getMaster]
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] eq "V1"} { lappend shapes $box }
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "V1"} { lappend shapes $box }
    }
    if {[llength $shapes] == 0} { return {} }
    lassign [$inst getLocation] lx ly
    set w [$master getWidth]
    set h [$master getHeight]
    set orient [$inst getOrient]
    set boxes {}
    foreach box $shapes {
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        switch -- $orient {
            R0   { lappend boxes [list [expr {$lx + $x0}] [expr {$ly + $y0}] [expr {$lx + $x1}] [expr {$ly + $y1}]] }
            MX   { lappend boxes [list [expr {$lx + $x0}] [expr {$ly + $h - $y1}] [expr {$lx + $x1}] [expr {$ly + $h - $y0}]] }
            MY   { lappend boxes [list [expr {$lx + $w - $x1}] [expr {$ly + $y0}] [expr {$lx + $w - $x0}] [expr {$ly + $y1}]] }
            R180 { lappend boxes [list [expr {$lx + $w - $x1}] [expr {$ly + $h - $y1}] [expr {$lx + $w - $x0}] [expr {$ly + $h - $y0}]] }
            default {
                puts "FAIL: ECO: [$inst getName] stands in orientation $orient, which eco_inst_v1_boxes does not handle"
                exit 1
            }
        }
    }
    return $boxes
}

# Every V1 cut: {x0 y0 x1 y1 kind owner}, kind route (a router via of net
# owner), grid (a via of supply net owner) or cell (instance owner)
proc eco_v1_cuts {} {
    set block [ord::get_db_block]
    set cuts {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {![$sbox isVia]} continue
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                    lassign [$sbox getViaXY] x y
                    foreach box [eco_via_v1_boxes $via $x $y] { lappend cuts [list {*}$box grid [$net getName]] }
                }
            }
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set point {}
        while {1} {
            set op [$decoder next]
            if {$op == $::odb::dbWireDecoder_END_DECODE} break
            if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                             $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE \
                             $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
                set point [lrange [$decoder getPoint] 0 1]
            } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
                foreach box [eco_via_v1_boxes [$decoder getTechVia] {*}$point] { lappend cuts [list {*}$box route [$net getName]] }
            } elseif {$op == $::odb::dbWireDecoder_VIA} {
                foreach box [eco_via_v1_boxes [$decoder getVia] {*}$point] { lappend cuts [list {*}$box route [$net getName]] }
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach box [eco_inst_v1_boxes $inst] { lappend cuts [list {*}$box cell [$inst getName]] }
    }
    return $cuts
}

# Pairs of cuts that do not overlap in either projection and stand closer
# than limit (database units) corner to corner: {distance cut_a cut_b},
# distance in database units. Cuts are binned on a grid of 4 limits.
proc eco_v1_corner_pairs {cuts limit} {
    set bin [expr {4 * $limit}]
    set grid [dict create]
    set index 0
    foreach cut $cuts {
        lassign $cut x0 y0 x1 y1
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                dict lappend grid "$bx,$by" $index
            }
        }
        incr index
    }
    set pairs {}
    set seen [dict create]
    set index 0
    foreach cut $cuts {
        lassign $cut x0 y0 x1 y1 kind owner
        set near {}
        for {set bx [expr {($x0 - $limit) / $bin}]} {$bx <= ($x1 + $limit) / $bin} {incr bx} {
            for {set by [expr {($y0 - $limit) / $bin}]} {$by <= ($y1 + $limit) / $bin} {incr by} {
                if {[dict exists $grid "$bx,$by"]} { lappend near {*}[dict get $grid "$bx,$by"] }
            }
        }
        foreach other [lsort -integer -unique $near] {
            if {$other <= $index} continue
            lassign [lindex $cuts $other] ox0 oy0 ox1 oy1 okind oowner
            if {$kind eq "cell" && $okind eq "cell" && $owner eq $oowner} continue
            # Gaps between the boxes; a side that overlaps the other's
            # projection gives a negative gap, and such a pair is the
            # router's spacing rule, not a corner
            set gx [expr {max($ox0 - $x1, $x0 - $ox1)}]
            set gy [expr {max($oy0 - $y1, $y0 - $oy1)}]
            if {$gx < 0 || $gy < 0} continue
            set distance [expr {hypot($gx, $gy)}]
            if {$distance >= $limit} continue
            set key "$index,$other"
            if {[dict exists $seen $key]} continue
            dict set seen $key 1
            lappend pairs [list $distance $cut [lindex $cuts $other]]
        }
        incr index
    }
    return $pairs
}

# One line for a pair, positions in um
proc eco_v1_pair_text {pair dbu} {
    lassign $pair distance a b
    set text [format "%.1f nm:" [expr {$distance * 1000.0 / $dbu}]]
    foreach cut [list $a $b] {
        lassign $cut x0 y0 x1 y1 kind owner
        append text [format " %s %s at (%.3f, %.3f)" $kind $owner \
            [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
    }
    return $text
}
